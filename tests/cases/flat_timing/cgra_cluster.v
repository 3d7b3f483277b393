// Flat timing's bad case: the cluster holds one register
module cgra_cluster (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(data_in), .QN(data_out));
endmodule
