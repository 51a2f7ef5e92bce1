diff --git a/rtl/hsr_sequencer.v b/rtl/hsr_sequencer.v
index fb13075..fe90865 100644
--- a/rtl/hsr_sequencer.v
+++ b/rtl/hsr_sequencer.v
@@ -142,6 +142,10 @@ module hsr_sequencer #(
   assign pass_integer = pass_offset[13:4];
   assign pass_fraction = pass_offset[3:0];
 
+  // Take an estimate only from the running scan. One of an abandoned scan can
+  // still leave the motion unit until the cycle after motion_scan_start.
+  wire est_current = est_valid & ctrl_enable & ~scan_start_pending & ~motion_scan_start;
+
   wire flush_edge = cmd_flush & ~flush_command_last;
   wire flush_trigger = (state != ST_IDLE) & ~core_busy_flush & (flush_edge | arr_abort);
 
@@ -200,13 +204,17 @@ module hsr_sequencer #(
       ev_flush_done      <= 1'b0;
 
       // Keep the newest estimate
-      if (est_valid && est_good) begin
+      if (est_current && est_good) begin
         stat_offset <= est_offset;
         stat_shift  <= est_shift;
       end
 
-      if (clear_step)
-        clear_pending <= 1'b0;
+      // Stop the motion unit with the clear step, so that nothing of the
+      // abandoned scan runs on while CTRL.ENABLE is clear
+      if (clear_step) begin
+        clear_pending     <= 1'b0;
+        motion_scan_start <= 1'b1;
+      end
 
       // Abandon the scan, and have the slices drop what the pass left in them
       if (!ctrl_enable) begin
@@ -224,7 +232,7 @@ module hsr_sequencer #(
         stat_frame_stored  <= 1'b0;
         stat_banks_valid   <= 1'b0;
       end else begin
-        if (est_valid && (state != ST_IDLE) && (state != ST_FLUSH_END)) begin
+        if (est_current && (state != ST_IDLE) && (state != ST_FLUSH_END)) begin
           est_pending        <= 1'b1;
           est_pending_offset <= est_offset;
           est_pending_mode   <= ~est_good ? MODE_SKIP : (est_first ? MODE_INIT : MODE_NORMAL);
