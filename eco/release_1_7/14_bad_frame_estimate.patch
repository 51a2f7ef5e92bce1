diff --git a/rtl/motion/hsr_motion.v b/rtl/motion/hsr_motion.v
index dbf159a..ea2a945 100644
--- a/rtl/motion/hsr_motion.v
+++ b/rtl/motion/hsr_motion.v
@@ -128,8 +128,10 @@ module hsr_motion (
 
   // Frame control. A frame is set up once the previous estimate has left, and a
   // new first pixel also restarts a frame that never reached its last pixel.
+  // A bad frame leaves as soon as it is complete, without waiting for a fit that
+  // it would discard, since the sequencer holds the next frame until then.
   wire frame_setup = ~scan_start & frame_pending & ~(frame_open & frame_complete);
-  wire emit = ~scan_start & frame_open & frame_complete & (~sad_active | fit_ready);
+  wire emit = ~scan_start & frame_open & frame_complete & (~sad_active | frame_bad | fit_ready);
   wire restart = scan_start | frame_setup;
 
   // SAD and minimum
