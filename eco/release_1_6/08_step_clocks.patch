diff --git a/rtl/hsr_sequencer.v b/rtl/hsr_sequencer.v
index 8356617..fb13075 100644
--- a/rtl/hsr_sequencer.v
+++ b/rtl/hsr_sequencer.v
@@ -115,7 +115,9 @@ module hsr_sequencer #(
   reg [10:0] hold_count;
   reg [2:0]  awake_count;
 
-  wire clocks_ready = (awake_count == WAKE_CYCLES);
+  // Take no step in a cycle with slice_active low. The gates shut at the edge at
+  // which slice_active falls, but awake_count clears only at the edge after it.
+  wire clocks_ready = slice_active & (awake_count == WAKE_CYCLES);
 
   // Decode the step
   wire       processing = pass_active & (|step_index[10:2]);
