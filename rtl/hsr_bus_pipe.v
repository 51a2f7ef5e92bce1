// North-band bus pipeline
module hsr_bus_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [82:0]  forward_common,
  input  wire [95:0]  forward_lanes,
  output wire [106:0] slice0_forward,
  output wire [106:0] slice1_forward,
  output wire [106:0] slice2_forward,
  output wire [106:0] slice3_forward,
  input  wire [67:0]  slice0_result,
  input  wire [67:0]  slice1_result,
  input  wire [67:0]  slice2_result,
  input  wire [67:0]  slice3_result,
  output wire [271:0] core_result
);

  // Every slice sees the bus four cycles after the core drives it, and its results
  // reach the core four cycles after the slice drives them

  // Forward chain, stage k above slice k, each stage drops the lanes of its own slice
  reg [82:0] stage0_forward_common;
  reg [95:0] stage0_forward_lanes;
  reg [82:0] stage1_forward_common;
  reg [71:0] stage1_forward_lanes;
  reg [82:0] stage2_forward_common;
  reg [47:0] stage2_forward_lanes;
  reg [82:0] stage3_forward_common;
  reg [23:0] stage3_forward_lanes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_forward_common <= 83'd0;
      stage0_forward_lanes  <= 96'd0;
      stage1_forward_common <= 83'd0;
      stage1_forward_lanes  <= 72'd0;
      stage2_forward_common <= 83'd0;
      stage2_forward_lanes  <= 48'd0;
      stage3_forward_common <= 83'd0;
      stage3_forward_lanes  <= 24'd0;
    end else begin
      stage0_forward_common <= forward_common;
      stage0_forward_lanes  <= forward_lanes;
      stage1_forward_common <= stage0_forward_common;
      stage1_forward_lanes  <= stage0_forward_lanes[95:24];
      stage2_forward_common <= stage1_forward_common;
      stage2_forward_lanes  <= stage1_forward_lanes[71:24];
      stage3_forward_common <= stage2_forward_common;
      stage3_forward_lanes  <= stage2_forward_lanes[47:24];
    end
  end

  // Forward equalizing stages beside each slice
  reg [106:0] stage0_forward_align1;
  reg [106:0] stage0_forward_align2;
  reg [106:0] stage0_forward_align3;
  reg [106:0] stage1_forward_align1;
  reg [106:0] stage1_forward_align2;
  reg [106:0] stage2_forward_align1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_forward_align1 <= 107'd0;
      stage0_forward_align2 <= 107'd0;
      stage0_forward_align3 <= 107'd0;
      stage1_forward_align1 <= 107'd0;
      stage1_forward_align2 <= 107'd0;
      stage2_forward_align1 <= 107'd0;
    end else begin
      stage0_forward_align1 <= {stage0_forward_common, stage0_forward_lanes[23:0]};
      stage0_forward_align2 <= stage0_forward_align1;
      stage0_forward_align3 <= stage0_forward_align2;
      stage1_forward_align1 <= {stage1_forward_common, stage1_forward_lanes[23:0]};
      stage1_forward_align2 <= stage1_forward_align1;
      stage2_forward_align1 <= {stage2_forward_common, stage2_forward_lanes[23:0]};
    end
  end

  assign slice0_forward = stage0_forward_align3;
  assign slice1_forward = stage1_forward_align2;
  assign slice2_forward = stage2_forward_align1;
  assign slice3_forward = {stage3_forward_common, stage3_forward_lanes};

  // Result equalizing stages beside each slice
  reg [67:0] stage0_return_align1;
  reg [67:0] stage0_return_align2;
  reg [67:0] stage0_return_align3;
  reg [67:0] stage1_return_align1;
  reg [67:0] stage1_return_align2;
  reg [67:0] stage2_return_align1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_return_align1 <= 68'd0;
      stage0_return_align2 <= 68'd0;
      stage0_return_align3 <= 68'd0;
      stage1_return_align1 <= 68'd0;
      stage1_return_align2 <= 68'd0;
      stage2_return_align1 <= 68'd0;
    end else begin
      stage0_return_align1 <= slice0_result;
      stage0_return_align2 <= stage0_return_align1;
      stage0_return_align3 <= stage0_return_align2;
      stage1_return_align1 <= slice1_result;
      stage1_return_align2 <= stage1_return_align1;
      stage2_return_align1 <= slice2_result;
    end
  end

  // Return chain towards the core, each stage adds its own slice
  reg [67:0]  stage3_return;
  reg [135:0] stage2_return;
  reg [203:0] stage1_return;
  reg [271:0] stage0_return;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_return <= 68'd0;
      stage2_return <= 136'd0;
      stage1_return <= 204'd0;
      stage0_return <= 272'd0;
    end else begin
      stage3_return <= slice3_result;
      stage2_return <= {stage3_return, stage2_return_align1};
      stage1_return <= {stage2_return, stage1_return_align2};
      stage0_return <= {stage1_return, stage0_return_align3};
    end
  end

  assign core_result = stage0_return;

endmodule
