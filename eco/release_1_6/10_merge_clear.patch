From b250aef30336e15b21b6ebc88b411f80cfa6e466 Mon Sep 17 00:00:00 2001
From: Orographic-HSR maintainers
 <maintainers@users.noreply.orographic-hsr.example>
Date: Fri, 25 Dec 2026 15:32:34 +0000
Subject: [PATCH] Hold the merge closed until the clear step has come back

Clearing CTRL.ENABLE and setting it again by back-to-back writes let one
or two packets of the abandoned pass out after the enable. The merge took
results whenever CTRL.ENABLE was set, but the clear step that the
sequencer sends at the disable empties the slices only after the four
forward stages, and the results already in the slices' result registers
and the four return stages still reach the merge afterwards.

The bus pipeline now carries a clear marker. Each group takes its
slice's clear step from the forward word, delays it by the slice's two
stages from its port register to its result register, and returns it
beside that slice's results through the same return registers. The core
keeps the merge closed from the cycle in which the sequencer's clear
becomes pending until the marker of every slice has come back. Results
keep their order in the pipeline and the marker rides with the first
result word that follows the clear, so every result of the abandoned
pass reaches the merge before it.
---
 rtl/hsr_bus_pipe.v | 72 +++++++++++++++++++++++++++++++++++++++-------
 rtl/hsr_core.v     | 20 ++++++++++++-
 rtl/hsr_top.v      | 14 ++++++++-
 3 files changed, 93 insertions(+), 13 deletions(-)

diff --git a/rtl/hsr_bus_pipe.v b/rtl/hsr_bus_pipe.v
index 43044ce..1b8b279 100644
--- a/rtl/hsr_bus_pipe.v
+++ b/rtl/hsr_bus_pipe.v
@@ -16,7 +16,9 @@ module hsr_bus_pipe #(
   input  wire [67:0]  slice1_result,
   input  wire [67:0]  slice2_result,
   input  wire [67:0]  slice3_result,
-  output wire [271:0] core_result
+  input  wire [3:0]   slice_clear,
+  output wire [271:0] core_result,
+  output wire [3:0]   core_clear
 );
 
   // Every slice sees the bus four cycles after the core drives it, and its results
@@ -178,6 +180,27 @@ module hsr_bus_pipe #(
   assign slice2_forward = stage2_forward_align1;
   assign slice3_forward = {stage3_forward_common, stage3_forward_lanes};
 
+  // Follow each slice's clear step to its result register. The slice takes the
+  // step into its port register and drops every word in flight at the next edge,
+  // so from the second edge on its results belong to later steps. The marker is
+  // then carried back beside the results, through the same registers.
+  reg [3:0] clear_port;
+  reg [3:0] clear_result;
+
+  generate
+    for (g = 0; g < 4; g = g + 1) begin : g_clear
+      always @(posedge group_clk[g] or negedge stage_rst_n[g]) begin
+        if (!stage_rst_n[g]) begin
+          clear_port[g]   <= 1'b0;
+          clear_result[g] <= 1'b0;
+        end else begin
+          clear_port[g]   <= slice_clear[g];
+          clear_result[g] <= clear_port[g];
+        end
+      end
+    end
+  endgenerate
+
   // Result equalizing stages beside each slice
   reg [67:0] stage0_return_align1;
   reg [67:0] stage0_return_align2;
@@ -185,16 +208,21 @@ module hsr_bus_pipe #(
   reg [67:0] stage1_return_align1;
   reg [67:0] stage1_return_align2;
   reg [67:0] stage2_return_align1;
+  reg [2:0]  stage0_clear_align;
+  reg [1:0]  stage1_clear_align;
+  reg        stage2_clear_align;
 
   always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
     if (!stage_rst_n[0]) begin
       stage0_return_align1 <= 68'd0;
       stage0_return_align2 <= 68'd0;
       stage0_return_align3 <= 68'd0;
+      stage0_clear_align   <= 3'd0;
     end else begin
       stage0_return_align1 <= slice0_result;
       stage0_return_align2 <= stage0_return_align1;
       stage0_return_align3 <= stage0_return_align2;
+      stage0_clear_align   <= {stage0_clear_align[1:0], clear_result[0]};
     end
   end
 
@@ -202,17 +230,22 @@ module hsr_bus_pipe #(
     if (!stage_rst_n[1]) begin
       stage1_return_align1 <= 68'd0;
       stage1_return_align2 <= 68'd0;
+      stage1_clear_align   <= 2'd0;
     end else begin
       stage1_return_align1 <= slice1_result;
       stage1_return_align2 <= stage1_return_align1;
+      stage1_clear_align   <= {stage1_clear_align[0], clear_result[1]};
     end
   end
 
   always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
-    if (!stage_rst_n[2])
+    if (!stage_rst_n[2]) begin
       stage2_return_align1 <= 68'd0;
-    else
+      stage2_clear_align   <= 1'b0;
+    end else begin
       stage2_return_align1 <= slice2_result;
+      stage2_clear_align   <= clear_result[2];
+    end
   end
 
   // Return chain towards the core, each stage adds its own slice
@@ -220,35 +253,52 @@ module hsr_bus_pipe #(
   reg [135:0] stage2_return;
   reg [203:0] stage1_return;
   reg [271:0] stage0_return;
+  reg         stage3_clear;
+  reg [1:0]   stage2_clear;
+  reg [2:0]   stage1_clear;
+  reg [3:0]   stage0_clear;
 
   always @(posedge group_clk[3] or negedge stage_rst_n[3]) begin
-    if (!stage_rst_n[3])
+    if (!stage_rst_n[3]) begin
       stage3_return <= 68'd0;
-    else
+      stage3_clear  <= 1'b0;
+    end else begin
       stage3_return <= slice3_result;
+      stage3_clear  <= clear_result[3];
+    end
   end
 
   always @(posedge group_clk[2] or negedge stage_rst_n[2]) begin
-    if (!stage_rst_n[2])
+    if (!stage_rst_n[2]) begin
       stage2_return <= 136'd0;
-    else
+      stage2_clear  <= 2'd0;
+    end else begin
       stage2_return <= {stage3_return, stage2_return_align1};
+      stage2_clear  <= {stage3_clear, stage2_clear_align};
+    end
   end
 
   always @(posedge group_clk[1] or negedge stage_rst_n[1]) begin
-    if (!stage_rst_n[1])
+    if (!stage_rst_n[1]) begin
       stage1_return <= 204'd0;
-    else
+      stage1_clear  <= 3'd0;
+    end else begin
       stage1_return <= {stage2_return, stage1_return_align2};
+      stage1_clear  <= {stage2_clear, stage1_clear_align[1]};
+    end
   end
 
   always @(posedge group_clk[0] or negedge stage_rst_n[0]) begin
-    if (!stage_rst_n[0])
+    if (!stage_rst_n[0]) begin
       stage0_return <= 272'd0;
-    else
+      stage0_clear  <= 4'd0;
+    end else begin
       stage0_return <= {stage1_return, stage0_return_align3};
+      stage0_clear  <= {stage1_clear, stage0_clear_align[2]};
+    end
   end
 
   assign core_result = stage0_return;
+  assign core_clear = stage0_clear;
 
 endmodule
diff --git a/rtl/hsr_core.v b/rtl/hsr_core.v
index a299b34..c108872 100644
--- a/rtl/hsr_core.v
+++ b/rtl/hsr_core.v
@@ -65,6 +65,7 @@ module hsr_core (
   input  wire [127:0] res_value,
   input  wire [127:0] res_tag,
   input  wire [3:0]   res_saturated,
+  input  wire         res_clear,
 
   output wire [127:0] m_axis_tdata,
   output wire [15:0]  m_axis_tuser,
@@ -286,10 +287,27 @@ module hsr_core (
     .desc_right_tag   (desc_right_tag)
   );
 
+  // Keep the merge closed from the disable until the clear step that follows it
+  // has come back from every slice, since results of the abandoned pass still
+  // return after CTRL.ENABLE is set again. The set term is the sequencer's own
+  // condition for a pending clear step.
+  reg clear_outstanding;
+
+  always @(posedge clk or negedge merge_rst_n) begin
+    if (!merge_rst_n)
+      clear_outstanding <= 1'b0;
+    else if (!ctrl_enable && prefetch_enable)
+      clear_outstanding <= 1'b1;
+    else if (res_clear)
+      clear_outstanding <= 1'b0;
+  end
+
+  wire result_enable = ctrl_enable & ~clear_outstanding;
+
   hsr_merge u_merge (
     .clk           (merge_clk),
     .rst_n         (merge_rst_n),
-    .ctrl_enable   (ctrl_enable),
+    .ctrl_enable   (result_enable),
     .res_valid     (res_valid),
     .res_row       (res_row),
     .res_value     (res_value),
diff --git a/rtl/hsr_top.v b/rtl/hsr_top.v
index 5794bd7..0ecce3e 100644
--- a/rtl/hsr_top.v
+++ b/rtl/hsr_top.v
@@ -360,6 +360,7 @@ module hsr_top (
   wire [127:0] res_value;
   wire [127:0] res_tag;
   wire [3:0]   res_saturated;
+  wire         res_clear;
 
   hsr_core u_core (
     .clk                  (clk),
@@ -421,6 +422,7 @@ module hsr_top (
     .res_value            (res_value),
     .res_tag              (res_tag),
     .res_saturated        (res_saturated),
+    .res_clear            (res_clear),
     .m_axis_tdata         (m_axis_tdata),
     .m_axis_tuser         (m_axis_tuser),
     .m_axis_tvalid        (m_axis_tvalid),
@@ -462,6 +464,13 @@ module hsr_top (
   wire [67:0]  slice2_result;
   wire [67:0]  slice3_result;
   wire [271:0] core_result;
+  wire [3:0]   core_clear;
+
+  // Mark the clear step at each slice's port
+  wire [3:0] slice_clear = {slice3_forward[F_LANE_VALID] & slice3_forward[F_FRAME_CLEAR],
+                            slice2_forward[F_LANE_VALID] & slice2_forward[F_FRAME_CLEAR],
+                            slice1_forward[F_LANE_VALID] & slice1_forward[F_FRAME_CLEAR],
+                            slice0_forward[F_LANE_VALID] & slice0_forward[F_FRAME_CLEAR]};
 
   hsr_bus_pipe u_bus_pipe (
     .clk            (clk),
@@ -478,7 +487,9 @@ module hsr_top (
     .slice1_result  (slice1_result),
     .slice2_result  (slice2_result),
     .slice3_result  (slice3_result),
-    .core_result    (core_result)
+    .slice_clear    (slice_clear),
+    .core_result    (core_result),
+    .core_clear     (core_clear)
   );
 
   // Unpack the aligned results, slice s at [68s+67:68s]
@@ -494,6 +505,7 @@ module hsr_top (
   endgenerate
 
   assign res_row = core_result[66];
+  assign res_clear = &core_clear;
 
   // Slices
   hsr_slice u_slice0 (
-- 
2.47.3

