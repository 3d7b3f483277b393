// SRAM models with the pins of the kit's fakeram macros

module sram_array #(
  parameter BITS = 64,
  parameter DEPTH = 256,
  parameter ADDR = 8
) (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [ADDR-1:0] addr_in,
  input      [BITS-1:0] wd_in,
  output reg [BITS-1:0] rd_out
);

  // The kit's models OR the write data into the row. Here a write stores
  // it, and a read returns the row as it was before the edge.
  reg [BITS-1:0] rows [0:DEPTH-1];

`ifdef VERILATOR
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        rows[addr_in] <= wd_in;
      rd_out <= rows[addr_in];
    end
`else
  integer row;

  // An access with an unknown enable or address spoils whatever it may have
  // written: one row, or every row when the address is unknown. As in the
  // kit's models, the output is unknown after a cycle without a read.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (row = 0; row < DEPTH; row = row + 1)
          rows[row] <= {BITS{1'bx}};
      else if (ce_in === 1'b1 && we_in === 1'b1)
        rows[addr_in] <= wd_in;
      else
        rows[addr_in] <= {BITS{1'bx}};
    end
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= rows[addr_in];
    else
      rd_out <= {BITS{1'bx}};
  end
`endif

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;

  sram_array #(.BITS(64), .DEPTH(256), .ADDR(8)) u_array (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [127:0] wd_in;
  input          clk;
  input          ce_in;

  sram_array #(.BITS(128), .DEPTH(256), .ADDR(8)) u_array (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
endmodule

module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [38:0] rd_out;
  input  [10:0] addr_in;
  input         we_in;
  input  [38:0] wd_in;
  input         clk;
  input         ce_in;

  sram_array #(.BITS(39), .DEPTH(2048), .ADDR(11)) u_array (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in), .rd_out(rd_out));
endmodule
