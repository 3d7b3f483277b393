// Slot sequencer with the header inbox and outbox. A slot runs steps 0 to
// L-1 of one packet, and at the end of step L-1 the next packet's context
// loads if its header is whole in the SRAMs and fewer than two finished
// packets would then wait for the outbox. Otherwise the slot still ends, the
// cluster waits with every PE register held, and the next slot starts from
// exactly that state.
module cluster_seq
  import cgra_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // header in
  input  logic                         beat_valid,
  input  logic [255:0]                 beat_data,
  input  logic [31:0]                  beat_descriptor,
  output logic                         credit,

  // header out
  input  logic                         pull,
  output logic                         send_beat,
  output logic                         send_first,
  output logic [255:0]                 send_data,
  output logic [31:0]                  send_meta,
  output logic                         header_whole,

  // stored contexts
  input  logic [SWITCH_BITS-1:0]       switch_store [N_CTX],
  input  logic [SLOT_CONTROL_BITS-1:0] slot_store [N_CTX],

  // slot state for the PEs
  output logic                         load_context,
  output logic [1:0]                   next_context,
  output logic [1:0]                   upcoming_context,
  output logic                         running,
  output logic                         slot_last,
  output logic [5:0]                   step,
  output logic [5:0]                   step_after_next,
  output logic                         next_in_window,
  output logic [5:0]                   access_budget,
  output logic [CLUSTER_AREA_BITS-1:0] header_area,
  output logic [6:0]                   flow_row,
  output logic [31:0]                  next_descriptor,
  output logic [CLUSTER_AREA_BITS-1:0] next_header_area,
  output logic [6:0]                   next_flow_row,
  output logic                         boundary_next,
  output logic [SWITCH_BITS-1:0]       switch_settings,

  // PE status
  input  logic [15:0]                  results [N_PORT],
  input  logic [N_MPE-1:0]             suppress,
  output logic                         error_event,

  // SRAM moves
  output logic [N_MPE-1:0]             inbox_request,
  output logic [7:0]                   inbox_row [N_MPE],
  output logic [63:0]                  inbox_data [N_MPE],
  input  logic [N_MPE-1:0]             inbox_grant,
  output logic [N_MPE-1:0]             outbox_request,
  output logic [7:0]                   outbox_row [N_MPE],
  input  logic [N_MPE-1:0]             outbox_grant,
  input  logic [63:0]                  read_data [N_MPE]
);

  logic                         header_ready;
  logic                         header_aged;
  logic [31:0]                  waiting_descriptor;
  logic [CLUSTER_AREA_BITS-1:0] waiting_area;
  logic                         finishing;
  logic [1:0]                   waiting_count;
  logic                         taking;
  logic                         slot_error;
  logic [14:0]                  packet_flags;
  logic [5:0]                   next_step;
  logic [5:0]                   last_step;
  logic [5:0]                   activity_last_step;
  logic [3:0]                   meta_port;

  cluster_inbox u_inbox (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_descriptor   (beat_descriptor),
    .write_request     (inbox_request),
    .write_row         (inbox_row),
    .write_data        (inbox_data),
    .write_grant       (inbox_grant),
    .header_ready      (header_ready),
    .header_aged       (header_aged),
    .header_descriptor (waiting_descriptor),
    .header_area       (waiting_area),
    .header_taken      (load_context),
    .complete          (credit),
    .upcoming_context  (upcoming_context)
  );

  cluster_outbox u_outbox (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .finish_valid  (finishing),
    .finish_meta   ({results[meta_port], slot_error || error_event, packet_flags}),
    .finish_area   (header_area),
    .waiting_count (waiting_count),
    .taking        (taking),
    .read_request  (outbox_request),
    .read_row      (outbox_row),
    .read_grant    (outbox_grant),
    .read_data     (read_data),
    .pull          (pull),
    .send_beat     (send_beat),
    .send_first    (send_first),
    .send_data     (send_data),
    .send_meta     (send_meta),
    .header_whole  (header_whole)
  );

  // slot start
  logic [2:0] waiting_after;

  assign finishing = running && slot_last;
  assign boundary_next = !running || slot_last;
  assign waiting_after = {1'b0, waiting_count} + {2'd0, finishing} - {2'd0, taking};
  assign load_context = boundary_next && header_ready && header_aged && waiting_after < 3'd2;
  assign next_context = waiting_descriptor[16:15];
  assign next_descriptor = waiting_descriptor;
  assign next_header_area = waiting_area;
  assign next_flow_row = waiting_descriptor[23:17];

  // The step after this one and its checks are kept in flops, because the
  // memory PEs plan their SRAM port from them a step ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= '0;
      next_step <= '0;
      step_after_next <= '0;
      slot_last <= 1'b0;
      next_in_window <= 1'b0;
    end else if (load_context || finishing) begin
      running <= load_context;
      step <= '0;
      next_step <= 6'd1;
      step_after_next <= 6'd2;
      slot_last <= 1'b0;
      next_in_window <= 1'b1;
    end else if (running) begin
      step <= next_step;
      next_step <= step_after_next;
      step_after_next <= step_after_next + 6'd1;
      slot_last <= next_step == last_step;
      next_in_window <= step_after_next <= activity_last_step;
    end
  end

  // slot control of the new context, L raised to 16
  logic [SLOT_CONTROL_BITS-1:0] next_slot;
  logic [5:0]                   next_last_step;

  assign next_slot = slot_store[next_context];
  assign next_last_step = (next_slot[5:0] < 6'(MIN_SLOT - 1)) ? 6'(MIN_SLOT - 1) : next_slot[5:0];

  cluster_gated_reg #(.WIDTH(7 + 15 + CLUSTER_AREA_BITS + 3 * 6 + 4 + SWITCH_BITS)) u_current (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load_context),
    .d       ({waiting_descriptor[23:17],
               waiting_descriptor[14:0],
               waiting_area,
               next_last_step,
               next_last_step - 6'd3,
               next_last_step - 6'd8,
               next_slot[9:6],
               switch_store[next_context]}),
    .q       ({flow_row,
               packet_flags,
               header_area,
               last_step,
               activity_last_step,
               access_budget,
               meta_port,
               switch_settings})
  );

  // suppressed accesses of the slot
  assign error_event = |suppress;

  always_ff @(posedge clk) begin
    if (reset || load_context) begin
      slot_error <= 1'b0;
    end else if (error_event) begin
      slot_error <= 1'b1;
    end
  end

endmodule
