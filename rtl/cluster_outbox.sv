// Header outbox: two entries of four beat rows and the metadata, each filled
// by one SRAM read per beat and memory PE. Finished packets wait in a queue of
// two until an entry is free. An entry offers its header only once all rows
// are in and RELEASE_AGE cycles have passed since the entry took the packet,
// so that at line rate every packet leaves at the same distance from the end
// of its slot, whichever steps the next slot's program leaves free for the
// reads. A pull sends row 0 of the older entry at once and rows 1 to 3 in the
// three cycles after it, and frees the entry with its last row.
module cluster_outbox
  import cgra_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // finished packets
  input  logic                         finish_valid,
  input  logic [31:0]                  finish_meta,
  input  logic [CLUSTER_AREA_BITS-1:0] finish_area,
  output logic [1:0]                   waiting_count,
  output logic                         taking,

  // SRAM reads
  output logic [N_MPE-1:0]             read_request,
  output logic [7:0]                   read_row [N_MPE],
  input  logic [N_MPE-1:0]             read_grant,
  input  logic [63:0]                  read_data [N_MPE],

  // pins
  input  logic                         pull,
  output logic                         send_beat,
  output logic                         send_first,
  output logic [255:0]                 send_data,
  output logic [31:0]                  send_meta,
  output logic                         header_whole
);

  localparam int ENTRY_BITS = 32 + CLUSTER_AREA_BITS;
  localparam int AGE_BITS = 5;

  // finished queue
  logic [ENTRY_BITS-1:0] queue [2];
  logic [ENTRY_BITS-1:0] queue_next [2];
  logic [1:0]            count_next;
  logic                  fill;
  logic                  send;
  logic [1:0]            assigned;
  logic                  accept;
  logic                  drain_last;

  assign taking = waiting_count != '0 && !assigned[fill];

  always_comb begin
    queue_next[0] = queue[0];
    queue_next[1] = queue[1];
    count_next = waiting_count;
    if (taking) begin
      queue_next[0] = queue[1];
      count_next = count_next - 2'd1;
    end
    if (finish_valid) begin
      queue_next[count_next[0]] = {finish_meta, finish_area};
      count_next = count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_count <= '0;
      queue[0] <= '0;
      queue[1] <= '0;
    end else begin
      waiting_count <= count_next;
      queue[0] <= queue_next[0];
      queue[1] <= queue_next[1];
    end
  end

  // entries
  logic [31:0]                  meta [2];
  logic [CLUSTER_AREA_BITS-1:0] area [2];
  logic [AGE_BITS-1:0]          age [2];
  logic [1:0]                   take_entry;
  logic [1:0]                   free_entry;
  logic [1:0]                   assigned_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 1'b0;
      send <= 1'b0;
    end else begin
      fill <= fill ^ taking;
      send <= send ^ drain_last;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign take_entry[entry] = taking && fill == 1'(entry);
    assign free_entry[entry] = drain_last && send == 1'(entry);
    assign assigned_next[entry] = take_entry[entry] || (assigned[entry] && !free_entry[entry]);

    always_ff @(posedge clk) begin
      if (reset) begin
        assigned[entry] <= 1'b0;
        age[entry] <= '0;
      end else begin
        assigned[entry] <= assigned_next[entry];
        if (take_entry[entry]) begin
          age[entry] <= '0;
        end else if (age[entry] != '1) begin
          age[entry] <= age[entry] + 1'b1;
        end
      end
    end

    cluster_gated_reg #(.WIDTH(ENTRY_BITS)) u_packet (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (take_entry[entry]),
      .d       (queue[0]),
      .q       ({meta[entry], area[entry]})
    );
  end

  // drain
  logic       draining;
  logic [1:0] drain_index;

  assign accept = pull && header_whole;
  assign drain_last = draining && drain_index == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_index <= '0;
    end else if (accept) begin
      draining <= 1'b1;
      drain_index <= 2'd1;
    end else if (draining) begin
      draining <= drain_index != 2'd3;
      drain_index <= drain_index + 2'd1;
    end
  end

  // SRAM reads, landing two cycles after the grant. Each memory PE reads the
  // older entry's rows first, then the newer entry's.
  logic [2:0]       pointer [2][N_MPE];
  logic [N_MPE-1:0] read_entry;
  logic [N_MPE-1:0] issued;
  logic [N_MPE-1:0] issued_entry;
  logic [1:0]       issued_beat [N_MPE];
  logic [N_MPE-1:0] landing;
  logic [N_MPE-1:0] landing_entry;
  logic [1:0]       landing_beat [N_MPE];

  for (genvar mpe = 0; mpe < N_MPE; mpe++) begin : g_request
    logic older_open;
    logic [2:0] current;

    assign older_open = assigned[send] && !pointer[send][mpe][2];
    assign read_entry[mpe] = older_open ? send : !send;
    assign current = pointer[read_entry[mpe]][mpe];
    assign read_request[mpe] = assigned[read_entry[mpe]] && !current[2];
    assign read_row[mpe] = {1'b1, area[read_entry[mpe]], current[1:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      issued_entry <= '0;
      landing <= '0;
      landing_entry <= '0;
      for (int mpe = 0; mpe < N_MPE; mpe++) begin
        pointer[0][mpe] <= '0;
        pointer[1][mpe] <= '0;
        issued_beat[mpe] <= '0;
        landing_beat[mpe] <= '0;
      end
    end else begin
      issued <= read_grant;
      issued_entry <= read_entry;
      landing <= issued;
      landing_entry <= issued_entry;
      for (int mpe = 0; mpe < N_MPE; mpe++) begin
        issued_beat[mpe] <= pointer[read_entry[mpe]][mpe][1:0];
        landing_beat[mpe] <= issued_beat[mpe];
        for (int entry = 0; entry < 2; entry++) begin
          if (take_entry[entry]) begin
            pointer[entry][mpe] <= '0;
          end else if (read_grant[mpe] && read_entry[mpe] == 1'(entry)) begin
            pointer[entry][mpe] <= pointer[entry][mpe] + 3'd1;
          end
        end
      end
    end
  end

  // beat rows
  logic [255:0]             row [2][CLUSTER_BEATS];
  logic [N_MPE-1:0]         slice_valid [2][CLUSTER_BEATS];
  logic [N_MPE-1:0]         slice_load [2][CLUSTER_BEATS];
  logic [1:0]               ready_next;

  for (genvar entry = 0; entry < 2; entry++) begin : g_rows
    for (genvar beat = 0; beat < CLUSTER_BEATS; beat++) begin : g_row
      for (genvar mpe = 0; mpe < N_MPE; mpe++) begin : g_slice
        logic load;

        assign load = landing[mpe] && landing_entry[mpe] == 1'(entry) && landing_beat[mpe] == 2'(beat);
        assign slice_load[entry][beat][mpe] = load;

        cluster_gated_reg #(.WIDTH(64)) u_slice (
          .clk     (clk),
          .reset   (reset),
          .scan_en (scan_en),
          .enable  (load),
          .d       (read_data[mpe]),
          .q       (row[entry][beat][64 * mpe +: 64])
        );

        always_ff @(posedge clk) begin
          if (reset || take_entry[entry]) begin
            slice_valid[entry][beat][mpe] <= 1'b0;
          end else if (load) begin
            slice_valid[entry][beat][mpe] <= 1'b1;
          end
        end
      end
    end

    // The entry offers its header in the next cycle
    always_comb begin
      ready_next[entry] = assigned_next[entry] && !take_entry[entry] && age[entry] >= AGE_BITS'(RELEASE_AGE - 1);
      for (int beat = 0; beat < CLUSTER_BEATS; beat++) begin
        ready_next[entry] = ready_next[entry] && &(slice_valid[entry][beat] | slice_load[entry][beat]);
      end
    end
  end

  // header_whole is a flop, set from the next state of the entries, to keep
  // the sixteen-input AND off the path from a pull to load_context and the
  // memory PEs. It is low while a header drains.
  logic send_next;
  logic draining_next;

  assign send_next = send ^ drain_last;
  assign draining_next = accept || (draining && drain_index != 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_whole <= 1'b0;
    end else begin
      header_whole <= !draining_next && ready_next[send_next];
    end
  end

  // beats to the pins
  assign send_first = accept;
  assign send_beat = accept || draining;
  assign send_data = row[send][draining ? drain_index : 2'd0];
  assign send_meta = meta[send];

endmodule
