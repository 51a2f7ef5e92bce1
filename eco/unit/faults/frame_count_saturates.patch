deliberate test bug
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -338,7 +338,7 @@
     end else begin
       if (frame_count_load)
         frame_count <= w_data;
-      else if (event_first[0])
+      else if (event_first[0] && frame_count != 32'h0000FFFF)
         frame_count <= frame_count + 32'd1;
 
       if (count_clear[0])
