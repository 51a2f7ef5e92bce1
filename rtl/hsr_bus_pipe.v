// North-band bus pipeline
module hsr_bus_pipe #(
  parameter HOLD_CYCLES = 5'd16
) (
  input  wire         clk,
  input  wire [3:0]   stage_rst_n,
  input  wire         scan_en,
  input  wire         active_next,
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
  // reach the core four cycles after the slice drives them. Stage k's registers
  // take the reset of slice k, which is released in the same cycle as the rest.

  // Group k holds the forward and return registers above slice k and runs on a clock
  // gate of its own. Group 0's enable takes the next state of slice_active, so its gate
  // opens on the edge at which the first active word is captured; each group further
  // east opens a cycle later, with the data. After the request ends the groups run on for
  // HOLD_CYCLES, until every register holds what a running idle pipeline would hold.
  reg [4:0] hold_count;
  reg [3:0] group_enable;
  wire [3:0] group_clk;

  always @(posedge clk or negedge stage_rst_n[0]) begin
    if (!stage_rst_n[0]) begin
      hold_count      <= 5'd0;
      group_enable[0] <= 1'b0;
    end else begin
      if (active_next)
        hold_count <= HOLD_CYCLES;
      else if (hold_count != 5'd0)
        hold_count <= hold_count - 5'd1;
      group_enable[0] <= active_next | (hold_count != 5'd0);
    end
  end

  genvar g;

  generate
    for (g = 1; g < 4; g = g + 1) begin : g_enable
      always @(posedge clk or negedge stage_rst_n[g]) begin
        if (!stage_rst_n[g])
          group_enable[g] <= 1'b0;
        else
          group_enable[g] <= group_enable[g - 1];
      end
    end
  endgenerate

  hsr_clock_gate u_group0_gate (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (group_clk[0])
  );

  hsr_clock_gate u_group1_gate (
    .clk         (clk),
    .enable      (group_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (group_clk[1])
  );

  hsr_clock_gate u_group2_gate (
    .clk         (clk),
    .enable      (group_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (group_clk[2])
  );

  hsr_clock_gate u_group3_gate (
    .clk         (clk),
    .enable      (group_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (group_clk[3])
  );

  // Forward chain, stage k above slice k, each stage drops the lanes of its own slice
  reg [82:0] stage0_forward_common;
  reg [95:0] stage0_forward_lanes;
  reg [82:0] stage1_forward_common;
  reg [71:0] stage1_forward_lanes;
  reg [82:0] stage2_forward_common;
  reg [47:0] stage2_forward_lanes;
  reg [82:0] stage3_forward_common;
  reg [23:0] stage3_forward_lanes;

  always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
    if (!stage_rst_n[0]) begin
      stage0_forward_common <= 83'd0;
      stage0_forward_lanes  <= 96'd0;
    end else begin
      stage0_forward_common <= forward_common;
      stage0_forward_lanes  <= forward_lanes;
    end
  end

  always @(posedge group_clk[1] or negedge stage_rst_n[1]) begin
    if (!stage_rst_n[1]) begin
      stage1_forward_common <= 83'd0;
      stage1_forward_lanes  <= 72'd0;
    end else begin
      stage1_forward_common <= stage0_forward_common;
      stage1_forward_lanes  <= stage0_forward_lanes[95:24];
    end
  end

  always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
    if (!stage_rst_n[2]) begin
      stage2_forward_common <= 83'd0;
      stage2_forward_lanes  <= 48'd0;
    end else begin
      stage2_forward_common <= stage1_forward_common;
      stage2_forward_lanes  <= stage1_forward_lanes[71:24];
    end
  end

  always @(posedge group_clk[3] or negedge stage_rst_n[3]) begin
    if (!stage_rst_n[3]) begin
      stage3_forward_common <= 83'd0;
      stage3_forward_lanes  <= 24'd0;
    end else begin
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

  always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
    if (!stage_rst_n[0]) begin
      stage0_forward_align1 <= 107'd0;
      stage0_forward_align2 <= 107'd0;
      stage0_forward_align3 <= 107'd0;
    end else begin
      stage0_forward_align1 <= {stage0_forward_common, stage0_forward_lanes[23:0]};
      stage0_forward_align2 <= stage0_forward_align1;
      stage0_forward_align3 <= stage0_forward_align2;
    end
  end

  always @(posedge group_clk[1] or negedge stage_rst_n[1]) begin
    if (!stage_rst_n[1]) begin
      stage1_forward_align1 <= 107'd0;
      stage1_forward_align2 <= 107'd0;
    end else begin
      stage1_forward_align1 <= {stage1_forward_common, stage1_forward_lanes[23:0]};
      stage1_forward_align2 <= stage1_forward_align1;
    end
  end

  always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
    if (!stage_rst_n[2])
      stage2_forward_align1 <= 107'd0;
    else
      stage2_forward_align1 <= {stage2_forward_common, stage2_forward_lanes[23:0]};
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

  always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
    if (!stage_rst_n[0]) begin
      stage0_return_align1 <= 68'd0;
      stage0_return_align2 <= 68'd0;
      stage0_return_align3 <= 68'd0;
    end else begin
      stage0_return_align1 <= slice0_result;
      stage0_return_align2 <= stage0_return_align1;
      stage0_return_align3 <= stage0_return_align2;
    end
  end

  always @(posedge group_clk[1] or negedge stage_rst_n[1]) begin
    if (!stage_rst_n[1]) begin
      stage1_return_align1 <= 68'd0;
      stage1_return_align2 <= 68'd0;
    end else begin
      stage1_return_align1 <= slice1_result;
      stage1_return_align2 <= stage1_return_align1;
    end
  end

  always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
    if (!stage_rst_n[2])
      stage2_return_align1 <= 68'd0;
    else
      stage2_return_align1 <= slice2_result;
  end

  // Return chain towards the core, each stage adds its own slice
  reg [67:0]  stage3_return;
  reg [135:0] stage2_return;
  reg [203:0] stage1_return;
  reg [271:0] stage0_return;

  always @(posedge group_clk[3] or negedge stage_rst_n[3]) begin
    if (!stage_rst_n[3])
      stage3_return <= 68'd0;
    else
      stage3_return <= slice3_result;
  end

  always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
    if (!stage_rst_n[2])
      stage2_return <= 136'd0;
    else
      stage2_return <= {stage3_return, stage2_return_align1};
  end

  always @(posedge group_clk[1] or negedge stage_rst_n[1]) begin
    if (!stage_rst_n[1])
      stage1_return <= 204'd0;
    else
      stage1_return <= {stage2_return, stage1_return_align2};
  end

  always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
    if (!stage_rst_n[0])
      stage0_return <= 272'd0;
    else
      stage0_return <= {stage1_return, stage0_return_align3};
  end

  assign core_result = stage0_return;

endmodule
