// Dispatch: descriptor queue, cluster credits and the header bus.
//
// A descriptor enters the queue at the end of the cycle in which beat 3 of its
// header is in the frame register, which at line rate is also the data cycle
// of its lookup, so it heads the queue when that beat is in its SRAM write
// cycle. Packet n goes to cluster n mod 4: it starts when it heads
// the queue, the previous packet has issued its last read and the cluster
// holds a credit, and the read of beat 0 is asked for in the same cycle. Each
// granted read comes back two cycles later and is registered onto the shared
// bus with the valid of its cluster, the descriptor riding with beat 0.
module dispatch
  import cgra_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // descriptor of a header whose beat 3 is in the frame register
  input  logic                          push,
  input  logic [DESC_BITS-1:0]          push_desc,
  output logic                          release_header,

  // header buffer read
  output logic                          read_valid,
  output logic                          read_bank,
  output logic [HB_ROW_BITS-1:0]        read_row,
  input  logic                          read_grant,
  input  logic [BEAT_BITS-1:0]          read_data,

  // cluster ports
  output logic [N_CLUSTER-1:0]          hdr_in_valid,
  output logic [BEAT_BITS-1:0]          hdr_in_data,
  output logic [DESC_BITS-1:0]          hdr_in_desc,
  input  logic [N_CLUSTER-1:0]          hdr_in_credit
);

  localparam int QUEUE_BITS = $clog2(MAX_WAITING);

  // descriptor queue
  logic [DESC_BITS-1:0]    queue_row [MAX_WAITING];
  logic [QUEUE_BITS-1:0]   queue_write;
  logic [QUEUE_BITS-1:0]   queue_read;
  logic [QUEUE_BITS:0]     queue_count;
  logic [MAX_WAITING-1:0]  row_gated_clk;
  logic                    start;

  for (genvar row = 0; row < MAX_WAITING; row++) begin : g_queue_row
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push && queue_write == QUEUE_BITS'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_gated_clk[row])
    );

    logic [DESC_BITS-1:0] row_data;

    always_ff @(posedge row_gated_clk[row]) begin
      row_data <= push_desc;
    end

    assign queue_row[row] = row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(push);
      queue_read <= queue_read + QUEUE_BITS'(start);
      queue_count <= queue_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(start);
    end
  end

  // cluster credit pins
  logic [N_CLUSTER-1:0] credit_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin <= '0;
    end else begin
      credit_pin <= hdr_in_credit;
    end
  end

  // Every cluster starts with CLUSTER_CREDITS credits, so each counter holds
  // the credits that are spent and not yet returned. A returning credit is
  // usable in the cycle in which its pin register shows it.
  localparam int CREDIT_BITS = $clog2(CLUSTER_CREDITS + 1);

  logic [N_CLUSTER-1:0][CREDIT_BITS-1:0] credit_spent;
  logic [N_CLUSTER-1:0]                  credit_held;
  logic [N_CLUSTER-1:0]                  spend;

  for (genvar index = 0; index < N_CLUSTER; index++) begin : g_credit
    assign credit_held[index] = credit_spent[index] != CREDIT_BITS'(CLUSTER_CREDITS) | credit_pin[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_spent[index] <= '0;
      end else begin
        credit_spent[index] <= credit_spent[index] + CREDIT_BITS'(spend[index]) - CREDIT_BITS'(credit_pin[index]);
      end
    end
  end

  // read engine
  logic                   active;
  logic [1:0]             beat;
  logic [PACKET_BITS-1:0] packet;
  logic [1:0]             cluster;
  logic [1:0]             read_beat;
  logic                   issue;
  logic [DESC_BITS-1:0]   current_desc;

  assign cluster = packet[1:0];
  assign start = ~active & queue_count != '0 & credit_held[cluster];
  assign spend = start ? N_CLUSTER'(1) << cluster : '0;

  assign read_beat = active ? beat : 2'd0;
  assign read_valid = active | start;
  assign read_bank = packet[0];
  assign read_row = {packet[PACKET_BITS-1:1], read_beat};
  assign issue = read_valid & read_grant;

  // A header stops counting against the ingress fill limit when the read of
  // its beat 2 issues. The ingress can then start a new header in the next
  // cycle, and its writes reach the header buffer in the four cycles after
  // this header's last read, while the next header is read from the other
  // bank. A full buffer therefore drains and refills without a refused read.
  assign release_header = issue & read_beat == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= 2'd0;
      packet <= '0;
    end else if (issue) begin
      active <= read_beat != 2'd3;
      beat <= read_beat + 2'd1;
      if (read_beat == 2'd3) begin
        packet <= packet + 1'b1;
      end
    end else if (start) begin
      active <= 1'b1;
      beat <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_desc <= queue_row[queue_read];
    end
  end

  // read pipeline: SRAM cycle, then data cycle
  logic       sram_valid;
  logic       sram_first;
  logic [1:0] sram_cluster;
  logic       data_valid;
  logic       data_first;
  logic [1:0] data_cluster;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      sram_first <= 1'b0;
      sram_cluster <= 2'd0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_cluster <= 2'd0;
    end else begin
      sram_valid <= issue;
      sram_first <= read_beat == 2'd0;
      sram_cluster <= cluster;
      data_valid <= sram_valid;
      data_first <= sram_first;
      data_cluster <= sram_cluster;
    end
  end

  // header bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_in_valid <= '0;
    end else begin
      hdr_in_valid <= data_valid ? N_CLUSTER'(1) << data_cluster : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      hdr_in_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_first) begin
      hdr_in_desc <= current_desc;
    end
  end

endmodule
