deliberate test bug
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -341,10 +341,10 @@
       else if (event_first[0])
         frame_count <= frame_count + 32'd1;
 
-      if (count_clear[0])
-        bad_frame_count <= 16'd0;
-      else if (event_first[6] && bad_frame_count != 16'hFFFF)
+      if (event_first[6] && bad_frame_count != 16'hFFFF)
         bad_frame_count <= bad_frame_count + 16'd1;
+      else if (count_clear[0])
+        bad_frame_count <= 16'd0;
 
       if (count_clear[1])
         drop_count <= 16'd0;
