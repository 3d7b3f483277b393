// Scan shift testbench for the cgra_cluster and cgra_tile netlists (Verilator)

module scan_shift_tb #(
  parameter int CHAINS = 6,
  parameter int RANDOM_PATTERNS = 3,
  parameter int MAX_LENGTH = 1600
) (
  input logic clk
);

  localparam int SEGMENTS = 4 + RANDOM_PATTERNS;
  localparam int MAX_CYCLES = SEGMENTS * MAX_LENGTH;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int segment_length;
  int cycles;
  int edges;
  bit primed;
  logic [31:0] random_state;

  // device under test, held in shift mode
`ifdef TILE
  cgra_tile dut (
    .clk           (clk),
    .apb_clk       (clk),
    .rst_n         (1'b1),
    .apb_rst_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .apb_paddr     ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cgra_cluster dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hdr_in_valid  (1'b0),
    .hdr_in_data   ('0),
    .hdr_in_desc   ('0),
    .hdr_in_credit (),
    .hdr_out_valid (),
    .hdr_out_data  (),
    .hdr_out_meta  (),
    .hdr_out_ready (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_rdata     (),
    .cfg_rvalid    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // Every chain shifts one stream of segments as long as the longest chain:
  // zeros, ones, alternating bits, the random patterns and a closing flush.
  // The chain file gives one word a chain, {inverts, length[30:0]}.
  initial begin
    string chain_file;
    int seed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT ERROR no +chains file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      chain_words[chain] = 32'hffff_ffff;
    $readmemh(chain_file, chain_words);

    segment_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_words[chain][30:0]);
      inverts[chain] = chain_words[chain][31];
      if (chain_words[chain] == 32'hffff_ffff || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT ERROR chain %0d has no usable length in %s", chain, chain_file);
        $finish;
      end
      if (length[chain] > segment_length)
        segment_length = length[chain];
    end
    cycles = SEGMENTS * segment_length;

    random_state = seed == 0 ? 32'h1 : seed;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        case (cycle / segment_length)
          0: stream[chain][cycle] = 1'b0;
          1: stream[chain][cycle] = 1'b1;
          2: stream[chain][cycle] = cycle[0];
          SEGMENTS - 1: stream[chain][cycle] = 1'b0;
          default: begin
            // xorshift32
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            stream[chain][cycle] = random_state[31];
          end
        endcase
    $display("SCAN SHIFT START %0d chains, %0d cycles, seed %0d", CHAINS, cycles, seed);
  end

  // A chain of length L shows the bit shifted in L edges earlier, inverted
  // when it has an odd number of inverting stages.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== (stream[chain][edges - length[chain]] ^ inverts[chain])) begin
          if (mismatches[chain] == 0)
            first_mismatch[chain] = edges;
          mismatches[chain]++;
        end
      end
    end

    if (edges == cycles) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("SCAN SHIFT CHAIN %0d length %0d inverts %0d checked %0d mismatches %0d first %0d",
                 chain, length[chain], inverts[chain], checked[chain], mismatches[chain],
                 mismatches[chain] > 0 ? first_mismatch[chain] : -1);
      $display("SCAN SHIFT DONE");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] <= stream[chain][edges];
    primed <= 1'b1;
  end

  // Edges count from the first falling edge, so that every counted edge
  // shifts a bit of the stream.
  always @(posedge clk)
    if (primed)
      edges <= edges + 1;

endmodule
