// Small cgra_cluster netlist with two chains of three flops. The SI pin of
// chain1_b is tied low instead of taking chain1_a's inverted output, so
// chain 1 is broken after chain1_a.
module cgra_cluster (clk,
    rst_n,
    hdr_in_valid,
    hdr_in_data,
    hdr_in_desc,
    hdr_in_credit,
    hdr_out_valid,
    hdr_out_data,
    hdr_out_meta,
    hdr_out_ready,
    cfg_valid,
    cfg_write,
    cfg_addr,
    cfg_wdata,
    cfg_rdata,
    cfg_rvalid,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input hdr_in_valid;
 input [255:0] hdr_in_data;
 input [31:0] hdr_in_desc;
 output hdr_in_credit;
 output hdr_out_valid;
 output [255:0] hdr_out_data;
 output [31:0] hdr_out_meta;
 input hdr_out_ready;
 input cfg_valid;
 input cfg_write;
 input [11:0] cfg_addr;
 input [31:0] cfg_wdata;
 output [31:0] cfg_rdata;
 output cfg_rvalid;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_enable;
 wire chain0_in;
 wire chain0_a_qn;
 wire chain0_b_qn;
 wire chain0_b_hold;
 wire chain0_c_qn;
 wire gate_enable;
 wire gated_clk;
 wire chain1_in;
 wire chain1_a_qn;
 wire chain1_a_n;
 wire chain1_b_qn;
 wire chain1_c_qn;
 wire tie_low;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 BUFx2_ASAP7_75t_L scan_in0_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_L chain0_a (.CLK(clk),
    .QN(chain0_a_qn),
    .D(hdr_in_data[0]),
    .SE(scan_enable),
    .SI(chain0_in));
 SDFHx1_ASAP7_75t_L chain0_b (.CLK(clk),
    .QN(chain0_b_qn),
    .D(chain0_a_qn),
    .SE(scan_enable),
    .SI(chain0_a_qn));
 HB3xp67_ASAP7_75t_R hold_buffer (.A(chain0_b_qn),
    .Y(chain0_b_hold));
 NAND2xp5_ASAP7_75t_R enable_gate (.A(hdr_in_valid),
    .B(chain0_b_qn),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_enable),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L chain0_c (.CLK(gated_clk),
    .QN(chain0_c_qn),
    .D(hdr_in_data[1]),
    .SE(scan_enable),
    .SI(chain0_b_hold));
 BUFx2_ASAP7_75t_L scan_out0_buffer (.A(chain0_c_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in1_buffer (.A(scan_in[1]),
    .Y(chain1_in));
 SDFHx1_ASAP7_75t_L chain1_a (.CLK(clk),
    .QN(chain1_a_qn),
    .D(hdr_in_data[2]),
    .SE(scan_enable),
    .SI(chain1_in));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_a_qn),
    .Y(chain1_a_n));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 SDFHx1_ASAP7_75t_L chain1_b (.CLK(clk),
    .QN(chain1_b_qn),
    .D(chain1_a_n),
    .SE(scan_enable),
    .SI(tie_low));
 SDFHx1_ASAP7_75t_L chain1_c (.CLK(clk),
    .QN(chain1_c_qn),
    .D(chain1_b_qn),
    .SE(scan_enable),
    .SI(chain1_b_qn));
 BUFx2_ASAP7_75t_L scan_out1_buffer (.A(chain1_c_qn),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R credit_driver (.A(chain0_c_qn),
    .Y(hdr_in_credit));
 INVx1_ASAP7_75t_R valid_driver (.A(chain1_c_qn),
    .Y(hdr_out_valid));
 INVx1_ASAP7_75t_R response_driver (.A(chain0_a_qn),
    .Y(cfg_rvalid));
endmodule
