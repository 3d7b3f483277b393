// Header inbox: two entries of four beat rows and a descriptor, filled in turn
// from the pins and written in turn to the SRAMs of every memory PE. Each
// memory PE writes its 64-bit slice of beat k of the head entry to row
// 128 + 4h + k as soon as the beat is here and its port is free. The head entry
// starts its writes only when no other header waits whole in the SRAMs, so at
// most one header is ahead of the slot while the other entry waits. Nothing
// guards a full inbox, because the tile's two credits keep a third header out.
module cluster_inbox
  import cgra_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // beats from the pins
  input  logic                         beat_valid,
  input  logic [255:0]                 beat_data,
  input  logic [31:0]                  beat_descriptor,

  // SRAM writes
  output logic [N_MPE-1:0]             write_request,
  output logic [7:0]                   write_row [N_MPE],
  output logic [63:0]                  write_data [N_MPE],
  input  logic [N_MPE-1:0]             write_grant,

  // header waiting for its slot
  output logic                         header_ready,
  output logic                         header_aged,
  output logic [31:0]                  header_descriptor,
  output logic [CLUSTER_AREA_BITS-1:0] header_area,
  input  logic                         header_taken,
  output logic                         complete,
  output logic [1:0]                   upcoming_context
);

  localparam int ENTRIES = 2;

  logic                         fill_entry;
  logic                         head_entry;
  logic [1:0]                   beat_count;
  logic [CLUSTER_BEATS-1:0]     beat_present [ENTRIES];
  logic [255:0]                 row [ENTRIES][CLUSTER_BEATS];
  logic [31:0]                  entry_descriptor [ENTRIES];
  logic [31:0]                  descriptor;
  logic [CLUSTER_AREA_BITS-1:0] area;
  logic [2:0]                   pointer [N_MPE];
  logic [4:0]                   entry_age [ENTRIES];
  logic [4:0]                   waiting_age;
  logic [4:0]                   waiting_age_next;

  // beat rows
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar beat = 0; beat < CLUSTER_BEATS; beat++) begin : g_row
      logic capture;

      assign capture = beat_valid && fill_entry == entry && beat_count == beat;

      if (beat == 0) begin : g_first
        cluster_gated_reg #(.WIDTH(288)) u_row (
          .clk     (clk),
          .reset   (reset),
          .scan_en (scan_en),
          .enable  (capture),
          .d       ({beat_descriptor, beat_data}),
          .q       ({entry_descriptor[entry], row[entry][beat]})
        );
      end else begin : g_other
        cluster_gated_reg #(.WIDTH(256)) u_row (
          .clk     (clk),
          .reset   (reset),
          .scan_en (scan_en),
          .enable  (capture),
          .d       (beat_data),
          .q       (row[entry][beat])
        );
      end
    end
  end

  assign descriptor = entry_descriptor[head_entry];

  // write requests
  logic [N_MPE-1:0] pointer_done;

  for (genvar mpe = 0; mpe < N_MPE; mpe++) begin : g_mpe
    assign pointer_done[mpe] = pointer[mpe][2];
    assign write_request[mpe] = !header_ready && !pointer[mpe][2] && beat_present[head_entry][pointer[mpe][1:0]];
    assign write_row[mpe] = {1'b1, area, pointer[mpe][1:0]};
    assign write_data[mpe] = row[head_entry][pointer[mpe][1:0]][64 * mpe +: 64];
  end

  // All sixteen words are granted, and the last one is written in this cycle.
  assign complete = &pointer_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_entry <= 1'b0;
      head_entry <= 1'b0;
      beat_count <= '0;
      area <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        beat_present[entry] <= '0;
      end
      for (int mpe = 0; mpe < N_MPE; mpe++) begin
        pointer[mpe] <= '0;
      end
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 2'd1;
      end

      if (beat_valid && beat_count == 2'd3) begin
        fill_entry <= !fill_entry;
      end

      if (complete) begin
        head_entry <= !head_entry;
        area <= area + 1'b1;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (complete && head_entry == 1'(entry)) begin
          beat_present[entry] <= '0;
        end else if (beat_valid && fill_entry == 1'(entry)) begin
          beat_present[entry][beat_count] <= 1'b1;
        end
      end

      for (int mpe = 0; mpe < N_MPE; mpe++) begin
        if (complete) begin
          pointer[mpe] <= '0;
        end else if (write_grant[mpe]) begin
          pointer[mpe] <= pointer[mpe] + 3'd1;
        end
      end
    end
  end

  // context of the header that waits in this cycle or the next
  assign upcoming_context = complete ? descriptor[16:15] : header_descriptor[16:15];

  // Age of each entry's header from its beat 0, and of the waiting header.
  // The waiting header may start its slot once HEADER_AGE cycles have passed
  // since its beat 0, so that at line rate every header starts at the same
  // distance from its arrival and is whole here before the slot ahead of it.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_age
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_age[entry] <= '0;
      end else if (beat_valid && fill_entry == 1'(entry) && beat_count == 2'd0) begin
        entry_age[entry] <= '0;
      end else if (entry_age[entry] != '1) begin
        entry_age[entry] <= entry_age[entry] + 5'd1;
      end
    end
  end

  always_comb begin
    waiting_age_next = complete ? entry_age[head_entry] : waiting_age;
    if (waiting_age_next != '1) begin
      waiting_age_next = waiting_age_next + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_age <= '0;
      header_aged <= 1'b0;
    end else begin
      waiting_age <= waiting_age_next;
      header_aged <= waiting_age_next >= 5'(HEADER_AGE);
    end
  end

  // header waiting for its slot
  always_ff @(posedge clk) begin
    if (reset) begin
      header_ready <= 1'b0;
    end else if (complete) begin
      header_ready <= 1'b1;
    end else if (header_taken) begin
      header_ready <= 1'b0;
    end
  end

  cluster_gated_reg #(.WIDTH(32 + CLUSTER_AREA_BITS)) u_waiting (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (complete),
    .d       ({descriptor, area}),
    .q       ({header_descriptor, header_area})
  );

endmodule
