// Clock-tree check's bad case: one small buffer drives the clock root
module cgra_cluster (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clk_root;
  wire stage;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk_root), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk_root), .D(stage), .QN(data_out));
endmodule
