diff --git a/rtl/hsr_broadcast.v b/rtl/hsr_broadcast.v
index b36b785..d1f40d4 100644
--- a/rtl/hsr_broadcast.v
+++ b/rtl/hsr_broadcast.v
@@ -464,14 +464,12 @@ module hsr_broadcast #(
       tbl_issue_wait <= 1'b0;
       tbl_stage      <= 2'd0;
       tbl_ack        <= 1'b0;
-      tbl_rdata      <= 32'd0;
     end else begin
       tbl_stage <= {tbl_stage[0], tbl_issue};
       if (tbl_issue)
         tbl_issue_wait <= 1'b1;
       if (tbl_stage[1]) begin
         tbl_ack        <= 1'b1;
-        tbl_rdata      <= read_data;
         tbl_issue_wait <= 1'b0;
       end else if (!tbl_req) begin
         tbl_ack <= 1'b0;
@@ -479,4 +477,11 @@ module hsr_broadcast #(
     end
   end
 
+  // Keep the read data out of the core reset. The register block takes it at the
+  // cfg_clk edge that samples the acknowledge, so a clear at once could hand it a
+  // partly cleared word with an acknowledge that was still high.
+  always @(posedge clk)
+    if (tbl_stage[1])
+      tbl_rdata <= read_data;
+
 endmodule
diff --git a/rtl/hsr_regs.v b/rtl/hsr_regs.v
index 834239a..3619ba0 100644
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -101,19 +101,32 @@ module hsr_regs (
   reg [15:0] saturate_count;
   reg [15:0] merge_error_count;
 
-  // Show the core reset at once, so that an access taken after rst_n falls is
-  // refused, and release it on cfg_clk. A register reset alone does not touch it.
-  wire core_out_of_reset;
-  wire core_in_reset = ~core_out_of_reset;
-
-  hsr_reset_sync #(
-    .STAGES (2)
-  ) u_core_reset_seen (
-    .clk       (cfg_clk),
-    .rst_in_n  (core_rst_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_out_of_reset)
-  );
+  // Catch the core reset at once and release it on cfg_clk, two edges before
+  // core_in_reset clears. A register reset alone does not touch it.
+  reg core_reset_seen;
+
+  always @(posedge cfg_clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      core_reset_seen <= 1'b1;
+    else
+      core_reset_seen <= 1'b0;
+  end
+
+  // Register the core reset state once more, so that every flop that decides an
+  // access sees one value of it. The core reset falls at any time in a cycle, so
+  // this flop is the synchronizer of its assertion. Scan mode bypasses both.
+  reg core_reset_state;
+
+  always @(posedge cfg_clk)
+    core_reset_state <= core_reset_seen;
+
+  wire core_in_reset = test_mode ? ~core_rst_n : core_reset_state;
+
+  // Sample the acknowledge for the same reason, since a core reset clears it at once
+  reg table_ack;
+
+  always @(posedge cfg_clk)
+    table_ack <= tbl_ack;
 
   // AXI4-Lite channels
   reg        accept;
@@ -414,9 +427,11 @@ module hsr_regs (
         end
 
         TABLE_REQUEST: begin
-          if (tbl_ack) begin
-            tbl_req     <= 1'b0;
+          // Take the read data at the edge that samples the acknowledge
+          if (!table_ack)
             table_rdata <= tbl_rdata;
+          if (table_ack) begin
+            tbl_req     <= 1'b0;
             table_state <= TABLE_RELEASE;
           end else if (core_in_reset) begin
             // The core may have written the word before its reset, so a cut write is
@@ -434,7 +449,7 @@ module hsr_regs (
         end
 
         TABLE_RELEASE: begin
-          if (!tbl_ack) begin
+          if (!table_ack) begin
             table_done      <= ~table_replaying;
             table_replaying <= 1'b0;
             table_state     <= TABLE_IDLE;
