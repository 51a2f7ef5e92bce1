// Reset release stage
module hsr_reset_stage (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg released;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  // Bypass in scan mode so the reset stays controllable from the pin
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
