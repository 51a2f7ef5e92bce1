// Pixel capture
module hsr_capture (
  input  wire         pix_clk,
  input  wire         pix_rst_n,
  input  wire [95:0]  lane_data,
  input  wire [7:0]   lane_line_valid,
  input  wire [7:0]   lane_frame_valid,
  output wire         entry_write,
  output wire [101:0] entry,
  input  wire         entry_full
);

  // Input registers at the PHY pins
  reg [95:0] in_data;
  reg [7:0]  in_line_valid;
  reg [7:0]  in_frame_valid;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      in_data        <= 96'd0;
      in_line_valid  <= 8'd0;
      in_frame_valid <= 8'd0;
    end else begin
      in_data        <= lane_data;
      in_line_valid  <= lane_line_valid;
      in_frame_valid <= lane_frame_valid;
    end
  end

  // Framing from lane 0
  wire line_valid = in_line_valid[0];
  wire frame_valid = in_frame_valid[0];

  reg inputs_sampled;
  reg line_valid_last;
  reg frame_valid_last;
  reg frame_has_line;
  reg line_is_first;
  reg disagree_held;
  reg overflow_held;

  wire line_start = line_valid & ~line_valid_last;
  wire frame_end = frame_valid_last & ~frame_valid;
  wire first_line = line_start ? (frame_valid & ~frame_has_line) : line_is_first;

  wire disagree_now = (in_line_valid != {8{line_valid}}) | (in_frame_valid != {8{frame_valid}});

  // Build the entry
  assign entry_write = line_valid | frame_end;
  assign entry = {overflow_held,
                  disagree_held | disagree_now,
                  frame_end,
                  line_valid & frame_valid & first_line,
                  line_start,
                  line_valid,
                  in_data};

  // Track lines within the frame
  // Leave reset as if line and frame valid were high, so that a line or frame
  // already under way is not taken as a start. Follow the pins from the second
  // cycle, when the input registers hold a real sample.
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      inputs_sampled   <= 1'b0;
      line_valid_last  <= 1'b1;
      frame_valid_last <= 1'b0;
      frame_has_line   <= 1'b1;
      line_is_first    <= 1'b0;
    end else begin
      inputs_sampled   <= 1'b1;
      frame_valid_last <= frame_valid;
      line_is_first    <= first_line & line_valid;
      if (inputs_sampled) begin
        line_valid_last <= line_valid;
        if (!frame_valid)
          frame_has_line <= 1'b0;
        else if (line_valid)
          frame_has_line <= 1'b1;
      end
    end
  end

  // Hold the flags until an entry carries them
  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      disagree_held <= 1'b0;
      overflow_held <= 1'b0;
    end else if (entry_write) begin
      disagree_held <= 1'b0;
      overflow_held <= entry_full;
    end else begin
      disagree_held <= disagree_held | disagree_now;
    end
  end

endmodule
