From e56653efd94fc10828d3c388d0daf62b81cb4428 Mon Sep 17 00:00:00 2001
From: Orographic-HSR maintainers
 <maintainers@users.noreply.orographic-hsr.example>
Date: Fri, 25 Dec 2026 15:35:23 +0000
Subject: [PATCH] Keep reads in order behind a waiting read response

A read accepted while the previous read's response waited for
s_axil_rready was held, and a write that got both halves afterwards was
executed ahead of it, so the read returned the written value. With a
column-table read in its place, an enabling CTRL write went first and the
read, accepted while the core was disabled, was refused.

s_axil_arready now also needs s_axil_rvalid low, so a read is accepted
only when its response can follow. A read that waits for the column
table, behind a write that is issued again after a core reset, is marked
as taken before the write had both halves, and the write then waits for
it, so it returns the old state too.
---
 rtl/hsr_regs.v | 27 +++++++++++++++++++--------
 1 file changed, 19 insertions(+), 8 deletions(-)

diff --git a/rtl/hsr_regs.v b/rtl/hsr_regs.v
index e357433..834239a 100644
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -123,6 +123,7 @@ module hsr_regs (
   reg [31:0] w_data;
   reg        ar_held;
   reg [9:0]  ar_word;
+  reg        read_first;
   reg        write_wait;
   reg        read_wait;
 
@@ -136,7 +137,7 @@ module hsr_regs (
 
   assign s_axil_awready = accept & ~aw_held & ~s_axil_bvalid;
   assign s_axil_wready = accept & ~w_held & ~s_axil_bvalid;
-  assign s_axil_arready = accept & ~ar_held;
+  assign s_axil_arready = accept & ~ar_held & ~s_axil_rvalid;
 
   wire write_table = (aw_word[9:8] == 2'b10);
   wire read_table = (ar_word[9:8] == 2'b10);
@@ -147,9 +148,11 @@ module hsr_regs (
   wire write_table_ready = ~write_table | table_idle | table_refused;
   wire read_table_ready = ~read_table | table_idle | table_refused;
 
-  // A write that has both halves goes first, so a read taken with it sees the new value
-  wire write_go = aw_held & w_held & ~write_wait & ~read_wait & write_table_ready;
-  wire read_go = ar_held & ~s_axil_rvalid & ~read_wait & ~write_wait & ~(aw_held & w_held) & read_table_ready;
+  // A write that has both halves goes first, so a read taken with it sees the new value.
+  // A read taken before that goes first, also when it waits for a replayed table write.
+  wire write_go = aw_held & w_held & ~write_wait & ~read_wait & ~(ar_held & read_first) & write_table_ready;
+  wire read_go = ar_held & ~s_axil_rvalid & ~read_wait & ~write_wait & ~(aw_held & w_held & ~read_first) &
+                 read_table_ready;
 
   // Writes that reach clk logic are refused while the core is in reset
   wire write_counter = (aw_word >= WORD_FRAMES) & (aw_word <= WORD_MERGE_ERRS);
@@ -160,6 +163,12 @@ module hsr_regs (
   wire table_start_write = write_go & write_table & ~table_refused;
   wire table_start_read = read_go & read_table & ~table_refused;
 
+  // Tell whether the write still lacks a half after this edge
+  wire aw_take = s_axil_awvalid & s_axil_awready;
+  wire w_take = s_axil_wvalid & s_axil_wready;
+  wire write_leaves = (write_go & ~table_start_write) | (table_done & write_wait);
+  wire write_complete_next = ((aw_held & ~write_leaves) | aw_take) & ((w_held & ~write_leaves) | w_take);
+
   // Register write strobes
   wire ctrl_write = write_plain & (aw_word == WORD_CTRL);
   wire command_write = write_plain & (aw_word == WORD_COMMAND);
@@ -213,6 +222,7 @@ module hsr_regs (
       w_held        <= 1'b0;
       ar_held       <= 1'b0;
       ar_word       <= 10'd0;
+      read_first    <= 1'b0;
       write_wait    <= 1'b0;
       read_wait     <= 1'b0;
       s_axil_bvalid <= 1'b0;
@@ -224,16 +234,17 @@ module hsr_regs (
       accept <= cfg_sync_rst_n;
 
       // Take the address and data halves
-      if (s_axil_awvalid && s_axil_awready) begin
+      if (aw_take) begin
         aw_held <= 1'b1;
         aw_word <= s_axil_awaddr[11:2];
       end
-      if (s_axil_wvalid && s_axil_wready) begin
+      if (w_take) begin
         w_held <= 1'b1;
       end
       if (s_axil_arvalid && s_axil_arready) begin
-        ar_held <= 1'b1;
-        ar_word <= s_axil_araddr[11:2];
+        ar_held    <= 1'b1;
+        ar_word    <= s_axil_araddr[11:2];
+        read_first <= ~write_complete_next;
       end
 
       // Retire responses
-- 
2.47.3

