// Reset synchronizer
module hsr_reset_sync #(
  parameter STAGES = 3
) (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg [STAGES-1:0] stage;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= {STAGES{1'b0}};
    else
      stage <= {stage[STAGES-2:0], 1'b1};
  end

  // Bypass in scan mode so the reset stays controllable from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
