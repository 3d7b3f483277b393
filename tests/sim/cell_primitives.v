// State elements of the generated cell models

// Flip-flop state, with the Liberty ff group's clear and preset
module cell_flop (
  input  clock,
  input  next,
  input  clear,
  input  preset,
  output reg q
);

`ifdef VERILATOR
  always @(posedge clock or posedge clear or posedge preset)
    if (clear)
      q <= 1'b0;
    else if (preset)
      q <= 1'b1;
    else
      q <= next;
`else
  // A clock edge from or to an unknown level, or an unknown clear or
  // preset, leaves q unknown unless q already has the value it could take.
  // An optimistic edge would hide a clock gate whose enable is unknown.
  reg clock_last;

  always @(clock or clear or preset) begin
    if (clear === 1'b1)
      q <= 1'b0;
    else if (preset === 1'b1)
      q <= 1'b1;
    else if (clear !== 1'b0 || preset !== 1'b0)
      q <= (clear !== 1'b0 && q === 1'b0) || (preset !== 1'b0 && q === 1'b1) ? q : 1'bx;
    else if (clock_last === 1'b0 && clock === 1'b1)
      q <= next;
    else if (clock !== clock_last && clock !== 1'b0 && clock_last !== 1'b1)
      q <= q === next ? q : 1'bx;
    clock_last = clock;
  end
`endif

endmodule

// Transparent latch, open while enable is high
module cell_latch (
  input  enable,
  input  data,
  output reg q
);

`ifdef VERILATOR
  always_latch
    if (enable)
      q = data;
`else
  always @(enable or data)
    if (enable === 1'b1)
      q = data;
    else if (enable !== 1'b0)
      q = q === data ? q : 1'bx;
`endif

endmodule

// Integrated clock gate: the enable is latched while the clock is low
module cell_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated
);

  reg open;

`ifdef VERILATOR
  always_latch
    if (!clock)
      open = enable | test_enable;
`else
  always @(clock or enable or test_enable)
    if (clock === 1'b0)
      open = enable | test_enable;
    else if (clock !== 1'b1)
      open = open === (enable | test_enable) ? open : 1'bx;
`endif

  assign gated = clock & open;

endmodule
