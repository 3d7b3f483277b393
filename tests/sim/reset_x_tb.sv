// Four-state reset testbench for the cgra_cluster and cgra_tile netlists and RTL (Icarus)
`timescale 1ps / 1ps

module reset_x_tb;

  // clocks and minimum reset lengths
  localparam integer CLK_PERIOD = 1176;
  localparam integer APB_PERIOD = 10000;
  // The resets fall between clock edges, after some cycles from the unknown
  // start.
  localparam integer RESET_START = 20317;
  localparam integer CORE_RESET = 30000;
  localparam integer APB_RESET = 20000;
  // The flow-table sweep takes 2,048 cycles after the core reset.
  localparam integer CYCLES_AFTER = 2200;
  localparam integer OUTPUTS = 16;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rst_n = 1'b1;
  reg apb_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1300;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // device under test, inputs idle
`ifdef TILE
  localparam integer CHAINS = 31;

  wire                s_axis_tready;
  wire [255:0]        m_axis_tdata;
  wire [31:0]         m_axis_tuser;
  wire                m_axis_tvalid;
  wire                m_axis_tlast;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire [CHAINS-1:0]   scan_out;

  cgra_tile dut (
    .clk           (clk),
    .apb_clk       (apb_clk),
    .rst_n         (rst_n),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .apb_paddr     (16'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // The tile's resets are asynchronous and fall together.
  initial begin
    #RESET_START;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #APB_RESET;
    apb_rst_n = 1'b1;
    #(CORE_RESET - APB_RESET);
    rst_n = 1'b1;
  end

  // Core outputs count from 5 clk cycles after rst_n falls, APB outputs from
  // 3 apb_clk cycles after apb_rst_n falls.
  localparam integer CORE_FROM = RESET_START + 5 * CLK_PERIOD;
  localparam integer APB_FROM = RESET_START + 3 * APB_PERIOD;
  localparam integer END_TIME = RESET_START + CORE_RESET + CYCLES_AFTER * CLK_PERIOD;

  always @(negedge clk) begin
    sample(0, "s_axis_tready", 1, s_axis_tready, CORE_FROM);
    sample(1, "m_axis_tvalid", 1, m_axis_tvalid, CORE_FROM);
    sample(2, "m_axis_tlast", 1, m_axis_tlast, CORE_FROM);
    sample(3, "m_axis_tdata", 256, m_axis_tdata, CORE_FROM);
    sample(4, "m_axis_tuser", 32, m_axis_tuser, CORE_FROM);
    sample(5, "scan_out", CHAINS, scan_out, CORE_FROM);
  end

  always @(negedge apb_clk) begin
    sample(6, "apb_pready", 1, apb_pready, APB_FROM);
    sample(7, "apb_pslverr", 1, apb_pslverr, APB_FROM);
    sample(8, "apb_prdata", 32, apb_prdata, APB_FROM);
  end

  // when the sweep ends
  reg ready_seen = 1'b0;
  always @(negedge clk)
    if ($time > RESET_START + CORE_RESET && s_axis_tready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      $display("RESET X READY %0d", $time);
    end
`else
  localparam integer CHAINS = 6;

  wire          hdr_in_credit;
  wire          hdr_out_valid;
  wire [255:0]  hdr_out_data;
  wire [31:0]   hdr_out_meta;
  wire [31:0]   cfg_rdata;
  wire          cfg_rvalid;
  wire [CHAINS-1:0] scan_out;

  cgra_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_in_valid  (1'b0),
    .hdr_in_data   (256'd0),
    .hdr_in_desc   (32'd0),
    .hdr_in_credit (hdr_in_credit),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_meta  (hdr_out_meta),
    .hdr_out_ready (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // The cluster's reset is synchronous, so it changes on a falling edge.
  initial begin
    #RESET_START;
    @(negedge clk);
    rst_n = 1'b0;
    #CORE_RESET;
    @(negedge clk);
    rst_n = 1'b1;
  end

  localparam integer CORE_FROM = RESET_START + 6 * CLK_PERIOD;
  localparam integer END_TIME = RESET_START + CORE_RESET + CYCLES_AFTER * CLK_PERIOD;

  always @(negedge clk) begin
    sample(0, "hdr_in_credit", 1, hdr_in_credit, CORE_FROM);
    sample(1, "hdr_out_valid", 1, hdr_out_valid, CORE_FROM);
    sample(2, "cfg_rvalid", 1, cfg_rvalid, CORE_FROM);
    sample(3, "hdr_out_data", 256, hdr_out_data, CORE_FROM);
    sample(4, "hdr_out_meta", 32, hdr_out_meta, CORE_FROM);
    sample(5, "cfg_rdata", 32, cfg_rdata, CORE_FROM);
    sample(6, "scan_out", CHAINS, scan_out, CORE_FROM);
  end
`endif

  // per-output record
  reg [8*16-1:0] names [0:OUTPUTS-1];
  integer widths [0:OUTPUTS-1];
  integer window_from [0:OUTPUTS-1];
  integer samples [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  integer unknown_before [0:OUTPUTS-1];
  integer unknown_bits [0:OUTPUTS-1];
  integer first_unknown [0:OUTPUTS-1];
  integer known_from [0:OUTPUTS-1];
  reg [255:0] last_value [0:OUTPUTS-1];
  reg used [0:OUTPUTS-1];

  integer index;
  initial
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      used[index] = 1'b0;
      samples[index] = 0;
      unknown[index] = 0;
      unknown_before[index] = 0;
      unknown_bits[index] = 0;
      first_unknown[index] = -1;
      known_from[index] = 0;
    end

  function integer count_unknown(input [255:0] value, input integer width);
    integer bit_index;
    begin
      count_unknown = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          count_unknown = count_unknown + 1;
    end
  endfunction

  task sample(input integer slot, input [8*16-1:0] name, input integer width, input [255:0] value,
              input integer from);
    integer bits;
    begin
      used[slot] = 1'b1;
      names[slot] = name;
      widths[slot] = width;
      window_from[slot] = from;
      last_value[slot] = value;
      bits = count_unknown(value, width);
      if (bits != 0)
        known_from[slot] = -1;
      else if (known_from[slot] == -1 || known_from[slot] == 0)
        known_from[slot] = $time;
      if ($time < from && bits != 0)
        unknown_before[slot] = unknown_before[slot] + 1;
      if ($time >= from) begin
        samples[slot] = samples[slot] + 1;
        if (bits != 0) begin
          if (unknown[slot] == 0)
            first_unknown[slot] = $time;
          unknown[slot] = unknown[slot] + 1;
          if (bits > unknown_bits[slot])
            unknown_bits[slot] = bits;
        end
      end
    end
  endtask

  initial begin
    $display("RESET X START");
    #END_TIME;
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (used[index])
        $display("RESET X OUTPUT %0s width %0d from %0d before %0d samples %0d unknown %0d bits %0d first %0d known_from %0d value %0h",
                 names[index], widths[index], window_from[index], unknown_before[index], samples[index], unknown[index],
                 unknown_bits[index], first_unknown[index], known_from[index],
                 last_value[index] & ((256'd1 << widths[index]) - 1));
    $display("RESET X DONE %0d", $time);
    $finish;
  end

endmodule
