diff --git a/rtl/hsr_regs.v b/rtl/hsr_regs.v
index 3619ba0..b9b6f45 100644
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -13,14 +13,14 @@ module hsr_regs (
   input  wire         s_axil_wvalid,
   output wire         s_axil_wready,
   output reg  [1:0]   s_axil_bresp,
-  output reg          s_axil_bvalid,
+  output wire         s_axil_bvalid,
   input  wire         s_axil_bready,
   input  wire [11:0]  s_axil_araddr,
   input  wire         s_axil_arvalid,
   output wire         s_axil_arready,
   output reg  [31:0]  s_axil_rdata,
   output reg  [1:0]   s_axil_rresp,
-  output reg          s_axil_rvalid,
+  output wire         s_axil_rvalid,
   input  wire         s_axil_rready,
   output reg          irq,
   output reg          ctrl_enable,
@@ -139,6 +139,8 @@ module hsr_regs (
   reg        read_first;
   reg        write_wait;
   reg        read_wait;
+  reg        write_response;
+  reg        read_response;
 
   reg [6:0]  irq_status;
   reg [6:0]  irq_enable;
@@ -148,9 +150,21 @@ module hsr_regs (
   reg [31:0] table_rdata;
   reg [1:0]  table_state;
 
-  assign s_axil_awready = accept & ~aw_held & ~s_axil_bvalid;
-  assign s_axil_wready = accept & ~w_held & ~s_axil_bvalid;
-  assign s_axil_arready = accept & ~ar_held & ~s_axil_rvalid;
+  // Take a half only while accepting. The address and data registers load
+  // without looking at accept, so a register reset that falls in the cycle
+  // cannot pair a taken half with a stale address or data word.
+  wire aw_load = s_axil_awvalid & ~aw_held & ~write_response;
+  wire w_load = s_axil_wvalid & ~w_held & ~write_response;
+  wire ar_load = s_axil_arvalid & ~ar_held & ~read_response;
+  wire aw_take = aw_load & accept;
+  wire w_take = w_load & accept;
+  wire ar_take = ar_load & accept;
+
+  assign s_axil_awready = accept & ~aw_held & ~write_response;
+  assign s_axil_wready = accept & ~w_held & ~write_response;
+  assign s_axil_arready = accept & ~ar_held & ~read_response;
+  assign s_axil_bvalid = accept & write_response;
+  assign s_axil_rvalid = accept & read_response;
 
   wire write_table = (aw_word[9:8] == 2'b10);
   wire read_table = (ar_word[9:8] == 2'b10);
@@ -164,7 +178,7 @@ module hsr_regs (
   // A write that has both halves goes first, so a read taken with it sees the new value.
   // A read taken before that goes first, also when it waits for a replayed table write.
   wire write_go = aw_held & w_held & ~write_wait & ~read_wait & ~(ar_held & read_first) & write_table_ready;
-  wire read_go = ar_held & ~s_axil_rvalid & ~read_wait & ~write_wait & ~(aw_held & w_held & ~read_first) &
+  wire read_go = ar_held & ~read_response & ~read_wait & ~write_wait & ~(aw_held & w_held & ~read_first) &
                  read_table_ready;
 
   // Writes that reach clk logic are refused while the core is in reset
@@ -177,10 +191,8 @@ module hsr_regs (
   wire table_start_read = read_go & read_table & ~table_refused;
 
   // Tell whether the write still lacks a half after this edge
-  wire aw_take = s_axil_awvalid & s_axil_awready;
-  wire w_take = s_axil_wvalid & s_axil_wready;
   wire write_leaves = (write_go & ~table_start_write) | (table_done & write_wait);
-  wire write_complete_next = ((aw_held & ~write_leaves) | aw_take) & ((w_held & ~write_leaves) | w_take);
+  wire write_complete_next = ((aw_held & ~write_leaves) | aw_load) & ((w_held & ~write_leaves) | w_load);
 
   // Register write strobes
   wire ctrl_write = write_plain & (aw_word == WORD_CTRL);
@@ -226,55 +238,63 @@ module hsr_regs (
     endcase
   end
 
-  // Channel state
+  // Accept nothing from the fall of cfg_rst_n on, and drop the ready and valid outputs with it
   always @(posedge cfg_clk or negedge cfg_rst_n) begin
-    if (!cfg_rst_n) begin
-      accept        <= 1'b0;
-      aw_held       <= 1'b0;
-      aw_word       <= 10'd0;
-      w_held        <= 1'b0;
-      ar_held       <= 1'b0;
-      ar_word       <= 10'd0;
-      read_first    <= 1'b0;
-      write_wait    <= 1'b0;
-      read_wait     <= 1'b0;
-      s_axil_bvalid <= 1'b0;
-      s_axil_bresp  <= RESP_OKAY;
-      s_axil_rvalid <= 1'b0;
-      s_axil_rresp  <= RESP_OKAY;
-      s_axil_rdata  <= 32'd0;
-    end else begin
+    if (!cfg_rst_n)
+      accept <= 1'b0;
+    else
       accept <= cfg_sync_rst_n;
+  end
 
+  // Clear the channel state at a cfg_clk edge, since it decides the start of a
+  // column-table access and must not change within a cycle. An access held when
+  // cfg_rst_n falls can still start in the two cycles before the sampled reset,
+  // and its response is lost.
+  always @(posedge cfg_clk) begin
+    if (!cfg_sync_rst_n) begin
+      aw_held        <= 1'b0;
+      aw_word        <= 10'd0;
+      w_held         <= 1'b0;
+      ar_held        <= 1'b0;
+      ar_word        <= 10'd0;
+      read_first     <= 1'b0;
+      write_wait     <= 1'b0;
+      read_wait      <= 1'b0;
+      write_response <= 1'b0;
+      s_axil_bresp   <= RESP_OKAY;
+      read_response  <= 1'b0;
+      s_axil_rresp   <= RESP_OKAY;
+      s_axil_rdata   <= 32'd0;
+    end else begin
       // Take the address and data halves
-      if (aw_take) begin
-        aw_held <= 1'b1;
+      if (aw_load)
         aw_word <= s_axil_awaddr[11:2];
-      end
-      if (w_take) begin
+      if (aw_take)
+        aw_held <= 1'b1;
+      if (w_take)
         w_held <= 1'b1;
-      end
-      if (s_axil_arvalid && s_axil_arready) begin
-        ar_held    <= 1'b1;
+      if (ar_load) begin
         ar_word    <= s_axil_araddr[11:2];
         read_first <= ~write_complete_next;
       end
+      if (ar_take)
+        ar_held <= 1'b1;
 
       // Retire responses
-      if (s_axil_bvalid && s_axil_bready)
-        s_axil_bvalid <= 1'b0;
-      if (s_axil_rvalid && s_axil_rready)
-        s_axil_rvalid <= 1'b0;
+      if (write_response && s_axil_bready)
+        write_response <= 1'b0;
+      if (read_response && s_axil_rready)
+        read_response <= 1'b0;
 
       // Execute a write
       if (write_go) begin
         if (write_table && !table_refused) begin
           write_wait <= 1'b1;
         end else begin
-          aw_held       <= 1'b0;
-          w_held        <= 1'b0;
-          s_axil_bvalid <= 1'b1;
-          s_axil_bresp  <= write_refused ? RESP_SLVERR : RESP_OKAY;
+          aw_held        <= 1'b0;
+          w_held         <= 1'b0;
+          write_response <= 1'b1;
+          s_axil_bresp   <= write_refused ? RESP_SLVERR : RESP_OKAY;
         end
       end
 
@@ -284,7 +304,7 @@ module hsr_regs (
           read_wait <= 1'b1;
         end else begin
           ar_held       <= 1'b0;
-          s_axil_rvalid <= 1'b1;
+          read_response <= 1'b1;
           s_axil_rresp  <= read_table ? RESP_SLVERR : RESP_OKAY;
           s_axil_rdata  <= read_table ? 32'd0 : read_value;
         end
@@ -292,16 +312,16 @@ module hsr_regs (
 
       // Finish a column-table access
       if (table_done && write_wait) begin
-        write_wait    <= 1'b0;
-        aw_held       <= 1'b0;
-        w_held        <= 1'b0;
-        s_axil_bvalid <= 1'b1;
-        s_axil_bresp  <= RESP_OKAY;
+        write_wait     <= 1'b0;
+        aw_held        <= 1'b0;
+        w_held         <= 1'b0;
+        write_response <= 1'b1;
+        s_axil_bresp   <= RESP_OKAY;
       end
       if (table_done && read_wait) begin
         read_wait     <= 1'b0;
         ar_held       <= 1'b0;
-        s_axil_rvalid <= 1'b1;
+        read_response <= 1'b1;
         s_axil_rresp  <= table_error ? RESP_SLVERR : RESP_OKAY;
         s_axil_rdata  <= table_error ? 32'd0 : table_rdata;
       end
@@ -311,7 +331,7 @@ module hsr_regs (
   // Leave the write data without reset, because a FRAME_COUNT load that a
   // register reset meets still reads it on clk. Every reader waits for w_held.
   always @(posedge cfg_clk)
-    if (s_axil_wvalid && s_axil_wready)
+    if (w_load)
       w_data <= s_axil_wdata;
 
   // Interrupt
