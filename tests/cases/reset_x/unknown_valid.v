// Small cgra_cluster netlist whose hdr_out_valid flop has no reset term, so
// the output stays unknown after reset. hdr_in_credit and cfg_rvalid come
// from flops that the reset pin flop clears.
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
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire reset;
 wire running;
 wire credit_next;
 wire credit_qn;
 wire response_next;
 wire response_qn;
 wire valid_next;
 wire valid_qn;

 SDFHx1_ASAP7_75t_L rst_n_pin (.CLK(clk),
    .QN(reset),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R reset_inverter (.A(reset),
    .Y(running));
 AND2x2_ASAP7_75t_R credit_gate (.A(running),
    .B(hdr_in_valid),
    .Y(credit_next));
 SDFHx1_ASAP7_75t_L credit (.CLK(clk),
    .QN(credit_qn),
    .D(credit_next),
    .SE(scan_en),
    .SI(reset));
 AND2x2_ASAP7_75t_R response_gate (.A(running),
    .B(cfg_valid),
    .Y(response_next));
 SDFHx1_ASAP7_75t_L response (.CLK(clk),
    .QN(response_qn),
    .D(response_next),
    .SE(scan_en),
    .SI(credit_qn));
 XOR2xp5_ASAP7_75t_R valid_toggle (.A(valid_qn),
    .B(hdr_out_ready),
    .Y(valid_next));
 SDFHx1_ASAP7_75t_L valid (.CLK(clk),
    .QN(valid_qn),
    .D(valid_next),
    .SE(scan_en),
    .SI(response_qn));
 INVx1_ASAP7_75t_R credit_driver (.A(credit_qn),
    .Y(hdr_in_credit));
 INVx1_ASAP7_75t_R response_driver (.A(response_qn),
    .Y(cfg_rvalid));
 INVx1_ASAP7_75t_R valid_driver (.A(valid_qn),
    .Y(hdr_out_valid));
 BUFx2_ASAP7_75t_L scan_out0_buffer (.A(valid_qn),
    .Y(scan_out[0]));
endmodule
