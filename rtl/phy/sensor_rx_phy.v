// Receive PHY stub
module sensor_rx_phy (
  output wire        pix_clk,
  output wire [95:0] lane_data,
  output wire [7:0]  lane_line_valid,
  output wire [7:0]  lane_frame_valid,
  input  wire [23:0] deskew
);

  assign pix_clk = 1'b0;
  assign lane_data = 96'd0;
  assign lane_line_valid = 8'd0;
  assign lane_frame_valid = 8'd0;

endmodule
