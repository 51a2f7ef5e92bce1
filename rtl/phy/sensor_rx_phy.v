// Receive PHY stub
module sensor_rx_phy (
  output wire        pix_clk,
  output wire [95:0] lane_data,
  output wire [7:0]  lane_line_valid,
  output wire [7:0]  lane_frame_valid,
  input  wire [23:0] deskew
);

endmodule
