// Flat timing's bad case: one register on each side of the cluster edge
module cgra_tile (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launch;
  wire capture;

  DFFHQNx1_ASAP7_75t_R flop_in (.CLK(clk), .D(data_in), .QN(launch));
  cgra_cluster u_cluster0 (.clk(clk), .data_in(launch), .data_out(capture));
  DFFHQNx1_ASAP7_75t_R flop_out (.CLK(clk), .D(capture), .QN(data_out));
endmodule
