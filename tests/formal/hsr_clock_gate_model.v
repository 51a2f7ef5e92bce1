// Clock gate, latch model
module hsr_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  // Latch the enable while the clock is low
  reg open;

  always @(*)
    if (!clk)
      open = enable | test_enable;

  assign gated_clk = clk & open;

endmodule
