// Ingress pin stage, skid buffer and framing.
//
// Every s_axis input is registered at the pin and s_axis_tready comes from a
// flop, so the two beats that can still arrive after a stall is seen land in
// a two-row skid buffer. Framing takes one beat per cycle from the skid head,
// numbers it within its header, pads a short header with zero beats and drops
// the tail of a long one. The frame register feeds the hash and writes the
// header buffer in the next cycle.
module tile_ingress
  import cgra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,

  // ingress pins
  input  logic [BEAT_BITS-1:0]   s_axis_tdata,
  input  logic [USER_BITS-1:0]   s_axis_tuser,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // dispatch has issued the read of a header's beat 2
  input  logic                   release_header,

  // frame register
  output logic                   frame_valid,
  output logic [1:0]             frame_beat,
  output logic [PACKET_BITS-1:0] frame_packet,
  output logic [BEAT_BITS-1:0]   frame_data,
  output logic                   frame_malformed,
  output logic [USER_BITS-1:0]   header_user
);

  localparam int ROW_BITS = BEAT_BITS + USER_BITS + 1;
  localparam int WAIT_BITS = $clog2(MAX_WAITING + 1);

  // pin registers
  logic [BEAT_BITS-1:0] pin_data;
  logic [USER_BITS-1:0] pin_user;
  logic                 pin_last;
  logic                 pin_valid;
  logic                 ready;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid & ready;
    end
  end

  assign s_axis_tready = ready;

  // skid buffer
  logic [ROW_BITS-1:0] skid_row [2];
  logic                skid_write;
  logic                skid_read;
  logic [1:0]          skid_count;
  logic                skid_push;
  logic                skid_pop;
  logic [1:0]          row_gated_clk;

  logic                 head_from_skid;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [USER_BITS-1:0] head_user;
  logic                 head_last;
  logic                 take;

  for (genvar row = 0; row < 2; row++) begin : g_skid_row
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write == 1'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_gated_clk[row])
    );

    logic [ROW_BITS-1:0] row_data;

    always_ff @(posedge row_gated_clk[row]) begin
      row_data <= {pin_last, pin_user, pin_data};
    end

    assign skid_row[row] = row_data;
  end

  assign head_from_skid = skid_count != 2'd0;
  assign head_valid = head_from_skid | pin_valid;
  assign {head_last, head_user, head_data} = head_from_skid ? skid_row[skid_read] : {pin_last, pin_user, pin_data};

  // The pin beat goes into the skid buffer unless framing takes it straight
  // from the pin register in this cycle.
  assign skid_pop = take & head_from_skid;
  assign skid_push = pin_valid & ~(take & ~head_from_skid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // Ready stays high only while the beats held, plus one more that may arrive
  // at this edge, leave room for a beat at the next edge as well. This looks
  // at the ready flop rather than the tvalid pin, to keep the pin off the path.
  logic [2:0] held_after;

  assign held_after = {1'b0, skid_count} + {2'b0, pin_valid} + {2'b0, ready} - {2'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && held_after <= 3'd1;
    end
  end

  // framing state
  logic [1:0]             beat_count;
  logic                   padding;
  logic                   dropping;
  logic                   malformed;
  logic [PACKET_BITS-1:0] packet;
  logic [WAIT_BITS-1:0]   waiting;
  logic                   accept;
  logic                   emit;
  logic                   emit_last;
  logic                   header_start;
  logic                   header_end;
  logic                   cut;
  logic                   short_end;

  // A new header starts only while fewer than MAX_WAITING headers are framed
  // and not yet released by dispatch, which holds the descriptor queue to that
  // depth.
  assign accept = dropping | beat_count != 2'd0 | waiting < WAIT_BITS'(MAX_WAITING);
  assign take = head_valid & ~padding & accept;
  assign emit = padding | (take & ~dropping);
  assign emit_last = ~padding & head_last;

  assign header_start = emit & beat_count == 2'd0;
  assign header_end = emit & beat_count == 2'd3;
  assign cut = header_end & ~padding & ~head_last;
  assign short_end = emit & beat_count != 2'd3 & emit_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      padding <= 1'b0;
      dropping <= 1'b0;
      malformed <= 1'b0;
      packet <= '0;
      header_user <= '0;
    end else begin
      if (emit) begin
        beat_count <= beat_count + 2'd1;
      end

      if (header_start) begin
        header_user <= head_user;
      end

      if (header_end) begin
        padding <= 1'b0;
        malformed <= 1'b0;
        packet <= packet + 1'b1;
      end else if (short_end) begin
        padding <= 1'b1;
        malformed <= 1'b1;
      end

      // drop the tail of a long header
      if (cut) begin
        dropping <= 1'b1;
      end else if (take & dropping & head_last) begin
        dropping <= 1'b0;
      end
    end
  end

  // headers framed and not yet released by dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + WAIT_BITS'(header_start) - WAIT_BITS'(release_header);
    end
  end

  // frame register
  always_ff @(posedge clk) begin
    frame_data <= padding ? '0 : head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_beat <= 2'd0;
      frame_packet <= '0;
      frame_malformed <= 1'b0;
    end else begin
      frame_valid <= emit;
      frame_beat <= beat_count;
      frame_packet <= packet;
      frame_malformed <= malformed | short_end | cut;
    end
  end

endmodule
