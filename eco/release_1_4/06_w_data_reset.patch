--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -211,7 +211,6 @@
       aw_held       <= 1'b0;
       aw_word       <= 10'd0;
       w_held        <= 1'b0;
-      w_data        <= 32'd0;
       ar_held       <= 1'b0;
       ar_word       <= 10'd0;
       write_wait    <= 1'b0;
@@ -231,7 +230,6 @@
       end
       if (s_axil_wvalid && s_axil_wready) begin
         w_held <= 1'b1;
-        w_data <= s_axil_wdata;
       end
       if (s_axil_arvalid && s_axil_arready) begin
         ar_held <= 1'b1;
@@ -286,6 +284,12 @@
     end
   end
 
+  // Leave the write data without reset, because a FRAME_COUNT load that a
+  // register reset meets still reads it on clk. Every reader waits for w_held.
+  always @(posedge cfg_clk)
+    if (s_axil_wvalid && s_axil_wready)
+      w_data <= s_axil_wdata;
+
   // Interrupt
   wire [6:0] irq_clear = irq_status_write ? w_data[6:0] : 7'd0;
 
