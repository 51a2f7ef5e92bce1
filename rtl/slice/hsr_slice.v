// Slice of two lanes
module hsr_slice #(
  parameter LANES_PER_SLICE = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        active,
  input  wire        lane_valid,
  input  wire        lane_store,
  input  wire        lane_phase,
  input  wire        lane_read,
  input  wire [8:0]  lane_addr,
  input  wire [1:0]  lane_slot,
  input  wire [23:0] lane_data,
  input  wire        frame_start,
  input  wire        frame_init,
  input  wire        frame_clear,
  input  wire        col_valid,
  input  wire [2:0]  col_index,
  input  wire [9:0]  col_x,
  input  wire [5:0]  col_share_left,
  input  wire [5:0]  col_share_right,
  input  wire        col_left_en,
  input  wire        col_right_en,
  input  wire        col_left_first,
  input  wire        col_left_finish,
  input  wire        col_right_finish,
  input  wire [15:0] col_left_tag,
  input  wire [15:0] col_right_tag,
  input  wire        col_drain,
  output reg  [1:0]  result_valid,
  output reg         result_row,
  output reg  [31:0] result_value,
  output reg  [31:0] result_tag,
  output reg         result_saturated,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  // Only the two-lane datapath exists, so any other value stops elaboration
  generate
    if (LANES_PER_SLICE != 2) begin : g_unsupported
      hsr_slice_lanes_per_slice_must_be_2 u_unsupported ();
    end
  endgenerate

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // Clock gate enable on the free-running clock
  reg active_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= active;
  end

  wire gated_clk;

  hsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Port registers
  reg        in_lane_valid;
  reg        in_lane_store;
  reg        in_lane_phase;
  reg        in_lane_read;
  reg [8:0]  in_lane_addr;
  reg [1:0]  in_lane_slot;
  reg [23:0] in_lane_data;
  reg        in_frame_start;
  reg        in_frame_init;
  reg        in_frame_clear;
  reg        in_col_valid;
  reg [2:0]  in_col_index;
  reg [9:0]  in_col_x;
  reg [5:0]  in_col_share_left;
  reg [5:0]  in_col_share_right;
  reg        in_col_left_en;
  reg        in_col_right_en;
  reg        in_col_left_first;
  reg        in_col_left_finish;
  reg        in_col_right_finish;
  reg [15:0] in_col_left_tag;
  reg [15:0] in_col_right_tag;
  reg        in_col_drain;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_lane_valid       <= 1'b0;
      in_lane_store       <= 1'b0;
      in_lane_phase       <= 1'b0;
      in_lane_read        <= 1'b0;
      in_lane_addr        <= 9'd0;
      in_lane_slot        <= 2'd0;
      in_lane_data        <= 24'd0;
      in_frame_start      <= 1'b0;
      in_frame_init       <= 1'b0;
      in_frame_clear      <= 1'b0;
      in_col_valid        <= 1'b0;
      in_col_index        <= 3'd0;
      in_col_x            <= 10'd0;
      in_col_share_left   <= 6'd0;
      in_col_share_right  <= 6'd0;
      in_col_left_en      <= 1'b0;
      in_col_right_en     <= 1'b0;
      in_col_left_first   <= 1'b0;
      in_col_left_finish  <= 1'b0;
      in_col_right_finish <= 1'b0;
      in_col_left_tag     <= 16'd0;
      in_col_right_tag    <= 16'd0;
      in_col_drain        <= 1'b0;
    end else begin
      in_lane_valid       <= lane_valid;
      in_lane_store       <= lane_store;
      in_lane_phase       <= lane_phase;
      in_lane_read        <= lane_read;
      in_lane_addr        <= lane_addr;
      in_lane_slot        <= lane_slot;
      in_lane_data        <= lane_data;
      in_frame_start      <= frame_start;
      in_frame_init       <= frame_init;
      in_frame_clear      <= frame_clear;
      in_col_valid        <= col_valid;
      in_col_index        <= col_index;
      in_col_x            <= col_x;
      in_col_share_left   <= col_share_left;
      in_col_share_right  <= col_share_right;
      in_col_left_en      <= col_left_en;
      in_col_right_en     <= col_right_en;
      in_col_left_first   <= col_left_first;
      in_col_left_finish  <= col_left_finish;
      in_col_right_finish <= col_right_finish;
      in_col_left_tag     <= col_left_tag;
      in_col_right_tag    <= col_right_tag;
      in_col_drain        <= col_drain;
    end
  end

  // A clear step empties the queues and drops the words in flight
  wire clear = in_lane_valid & in_frame_clear;

  // Delay memory and reorder
  wire [11:0] pixel_a;
  wire [11:0] pixel_b;

  hsr_slice_delay u_delay (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .step_valid (in_lane_valid),
    .store      (in_lane_store),
    .phase      (in_lane_phase),
    .read       (in_lane_read),
    .addr       (in_lane_addr),
    .slot       (in_lane_slot),
    .data       (in_lane_data),
    .col_valid  (in_col_valid),
    .col_index  (in_col_index),
    .pixel_a    (pixel_a),
    .pixel_b    (pixel_b)
  );

  // Split and accumulate
  wire        finish_row;
  wire        finish_left_valid_a;
  wire        finish_left_valid_b;
  wire [31:0] finish_left_word_a;
  wire [31:0] finish_left_word_b;
  wire [15:0] finish_left_tag;
  wire        finish_right_valid_a;
  wire        finish_right_valid_b;
  wire [31:0] finish_right_word_a;
  wire [31:0] finish_right_word_b;
  wire [15:0] finish_right_tag;
  wire        saturated;

  hsr_slice_accumulate u_accumulate (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .step_valid         (in_lane_valid),
    .clear              (clear),
    .frame_start        (in_frame_start),
    .frame_init         (in_frame_init),
    .col_valid          (in_col_valid),
    .col_row            (in_col_index[0]),
    .col_x              (in_col_x),
    .share_left         (in_col_share_left),
    .share_right        (in_col_share_right),
    .left_en            (in_col_left_en),
    .right_en           (in_col_right_en),
    .left_first         (in_col_left_first),
    .left_finish        (in_col_left_finish),
    .right_finish       (in_col_right_finish),
    .left_tag           (in_col_left_tag),
    .right_tag          (in_col_right_tag),
    .drain              (in_col_drain),
    .pixel_a            (pixel_a),
    .pixel_b            (pixel_b),
    .finish_row         (finish_row),
    .left_valid_a       (finish_left_valid_a),
    .left_valid_b       (finish_left_valid_b),
    .left_word_a        (finish_left_word_a),
    .left_word_b        (finish_left_word_b),
    .left_tag_out       (finish_left_tag),
    .right_valid_a      (finish_right_valid_a),
    .right_valid_b      (finish_right_valid_b),
    .right_word_a       (finish_right_word_a),
    .right_word_b       (finish_right_word_b),
    .right_tag_out      (finish_right_tag),
    .saturated          (saturated)
  );

  // Row queues
  wire        release_valid;
  wire        release_row;
  wire        release_valid_a;
  wire        release_valid_b;
  wire [31:0] release_word_a;
  wire [31:0] release_word_b;
  wire [15:0] release_tag;

  hsr_slice_queue u_queue (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .push_row      (finish_row),
    .left_valid_a  (finish_left_valid_a),
    .left_valid_b  (finish_left_valid_b),
    .left_word_a   (finish_left_word_a),
    .left_word_b   (finish_left_word_b),
    .left_tag      (finish_left_tag),
    .right_valid_a (finish_right_valid_a),
    .right_valid_b (finish_right_valid_b),
    .right_word_a  (finish_right_word_a),
    .right_word_b  (finish_right_word_b),
    .right_tag     (finish_right_tag),
    .pop_valid     (release_valid),
    .pop_row       (release_row),
    .pop_valid_a   (release_valid_a),
    .pop_valid_b   (release_valid_b),
    .pop_word_a    (release_word_a),
    .pop_word_b    (release_word_b),
    .pop_tag       (release_tag)
  );

  // Dividers
  wire        divided_valid_a;
  wire        divided_valid_b;
  wire [15:0] divided_value_a;
  wire [15:0] divided_value_b;
  wire [16:0] divided_side_a;
  wire [15:0] divided_side_b;

  hsr_slice_divider #(
    .SIDE_WIDTH (17)
  ) u_divider_a (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (release_valid & release_valid_a),
    .in_sum    (release_word_a[31:10]),
    .in_weight (release_word_a[9:0]),
    .in_side   ({release_row, release_tag}),
    .out_valid (divided_valid_a),
    .out_value (divided_value_a),
    .out_side  (divided_side_a)
  );

  hsr_slice_divider #(
    .SIDE_WIDTH (16)
  ) u_divider_b (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (release_valid & release_valid_b),
    .in_sum    (release_word_b[31:10]),
    .in_weight (release_word_b[9:0]),
    .in_side   (release_tag),
    .out_valid (divided_valid_b),
    .out_value (divided_value_b),
    .out_side  (divided_side_b)
  );

  // Output registers
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 2'b00;
      result_row       <= 1'b0;
      result_value     <= 32'd0;
      result_tag       <= 32'd0;
      result_saturated <= 1'b0;
    end else begin
      result_valid     <= {divided_valid_b, divided_valid_a} & {2{~clear}};
      result_row       <= divided_side_a[16];
      result_value     <= {divided_value_b, divided_value_a};
      result_tag       <= {divided_side_b, divided_side_a[15:0]};
      result_saturated <= saturated;
    end
  end

endmodule
