--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -92,34 +92,15 @@
 
   wire [6:0] event_seen = event_first | event_second;
 
-  // Saturating event counters on clk
-  reg [15:0] frame_count;
+  // Event counters on clk, with their load and clear strobes from cfg_clk
+  reg        frame_count_load;
+  reg [3:0]  count_clear;
+  reg [31:0] frame_count;
   reg [15:0] bad_frame_count;
   reg [15:0] drop_count;
   reg [15:0] saturate_count;
   reg [15:0] merge_error_count;
 
-  always @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      frame_count       <= 16'd0;
-      bad_frame_count   <= 16'd0;
-      drop_count        <= 16'd0;
-      saturate_count    <= 16'd0;
-      merge_error_count <= 16'd0;
-    end else begin
-      if (event_first[0] && frame_count != 16'hFFFF)
-        frame_count <= frame_count + 16'd1;
-      if (event_first[6] && bad_frame_count != 16'hFFFF)
-        bad_frame_count <= bad_frame_count + 16'd1;
-      if (event_first[3] && drop_count != 16'hFFFF)
-        drop_count <= drop_count + 16'd1;
-      if (event_first[4] && saturate_count != 16'hFFFF)
-        saturate_count <= saturate_count + 16'd1;
-      if (event_first[5] && merge_error_count != 16'hFFFF)
-        merge_error_count <= merge_error_count + 16'd1;
-    end
-  end
-
   // Show the core reset at once, so that an access taken after rst_n falls is
   // refused, and release it on cfg_clk. A register reset alone does not touch it.
   wire core_out_of_reset;
@@ -170,7 +151,11 @@
   wire write_go = aw_held & w_held & ~write_wait & ~read_wait & write_table_ready;
   wire read_go = ar_held & ~s_axil_rvalid & ~read_wait & ~write_wait & ~(aw_held & w_held) & read_table_ready;
 
-  wire write_refused = write_table ? table_refused : ((aw_word == WORD_COMMAND) & core_in_reset);
+  // Writes that reach clk logic are refused while the core is in reset
+  wire write_counter = (aw_word >= WORD_FRAMES) & (aw_word <= WORD_MERGE_ERRS);
+  wire write_lane_errors = (aw_word[9:3] == 7'b0000010);
+  wire write_core = (aw_word == WORD_COMMAND) | write_counter | write_lane_errors;
+  wire write_refused = write_table ? table_refused : (write_core & core_in_reset);
   wire write_plain = write_go & ~write_table;
   wire table_start_write = write_go & write_table & ~table_refused;
   wire table_start_read = read_go & read_table & ~table_refused;
@@ -181,7 +166,12 @@
   wire irq_status_write = write_plain & (aw_word == WORD_IRQ_STATUS);
   wire irq_enable_write = write_plain & (aw_word == WORD_IRQ_ENABLE);
   wire deskew_write = write_plain & (aw_word == WORD_DESKEW);
-  wire lane_errors_write = write_plain & (aw_word[9:3] == 7'b0000010);
+  wire lane_errors_write = write_plain & write_lane_errors & ~core_in_reset;
+  wire frame_count_write = write_plain & (aw_word == WORD_FRAMES) & ~core_in_reset;
+  wire bad_frames_write = write_plain & (aw_word == WORD_BAD_FRAMES) & ~core_in_reset;
+  wire drops_write = write_plain & (aw_word == WORD_DROPS) & ~core_in_reset;
+  wire saturates_write = write_plain & (aw_word == WORD_SATURATES) & ~core_in_reset;
+  wire merge_errors_write = write_plain & (aw_word == WORD_MERGE_ERRS) & ~core_in_reset;
 
   // Read data of the plain registers
   wire running = ctrl_enable & ~ctrl_train & ~core_in_reset;
@@ -196,7 +186,7 @@
                                      stat_frame_stored, core_busy_flush, running};
       WORD_IRQ_STATUS: read_value = {25'd0, irq_status};
       WORD_IRQ_ENABLE: read_value = {25'd0, irq_enable};
-      WORD_FRAMES:     read_value = {16'd0, frame_count};
+      WORD_FRAMES:     read_value = frame_count;
       WORD_BAD_FRAMES: read_value = {16'd0, bad_frame_count};
       WORD_DROPS:      read_value = {16'd0, drop_count};
       WORD_SATURATES:  read_value = {16'd0, saturate_count};
@@ -320,9 +310,13 @@
       deskew      <= 24'd0;
       cmd_flush   <= 1'b0;
       lane_clear  <= 8'd0;
+      frame_count_load <= 1'b0;
+      count_clear <= 4'd0;
     end else begin
       cmd_flush  <= command_write & w_data[0] & ~core_in_reset;
       lane_clear <= lane_errors_write ? (8'd1 << aw_word[2:0]) : 8'd0;
+      frame_count_load <= frame_count_write;
+      count_clear <= {merge_errors_write, saturates_write, drops_write, bad_frames_write};
       if (ctrl_write) begin
         ctrl_enable <= w_data[0];
         ctrl_train  <= w_data[1];
@@ -332,6 +326,43 @@
     end
   end
 
+  // Count events on clk. A strobe from cfg_clk lasts a whole cfg_clk cycle, so a load or
+  // clear wins over an event in either clk cycle of it.
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      frame_count       <= 32'd0;
+      bad_frame_count   <= 16'd0;
+      drop_count        <= 16'd0;
+      saturate_count    <= 16'd0;
+      merge_error_count <= 16'd0;
+    end else begin
+      if (frame_count_load)
+        frame_count <= w_data;
+      else if (event_first[0])
+        frame_count <= frame_count + 32'd1;
+
+      if (count_clear[0])
+        bad_frame_count <= 16'd0;
+      else if (event_first[6] && bad_frame_count != 16'hFFFF)
+        bad_frame_count <= bad_frame_count + 16'd1;
+
+      if (count_clear[1])
+        drop_count <= 16'd0;
+      else if (event_first[3] && drop_count != 16'hFFFF)
+        drop_count <= drop_count + 16'd1;
+
+      if (count_clear[2])
+        saturate_count <= 16'd0;
+      else if (event_first[4] && saturate_count != 16'hFFFF)
+        saturate_count <= saturate_count + 16'd1;
+
+      if (count_clear[3])
+        merge_error_count <= 16'd0;
+      else if (event_first[5] && merge_error_count != 16'hFFFF)
+        merge_error_count <= merge_error_count + 16'd1;
+    end
+  end
+
   // Column-table handshake. A register reset alone lets an access that the core
   // has taken run to its end, since dropping the request early would leave the
   // core half way through it. Only the response is lost. With the core in reset
