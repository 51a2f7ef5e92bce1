// Bit synchronizer
module hsr_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= {STAGES{1'b0}};
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
