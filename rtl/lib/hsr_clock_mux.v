// Test clock mux
module hsr_clock_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire test_select,
  output wire out_clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_select),
    .X  (out_clk)
  );

endmodule
