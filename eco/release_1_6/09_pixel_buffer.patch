diff --git a/rtl/hsr_async_fifo.v b/rtl/hsr_async_fifo.v
index ab4299e..f05b1d0 100644
--- a/rtl/hsr_async_fifo.v
+++ b/rtl/hsr_async_fifo.v
@@ -98,3 +98,94 @@ module hsr_async_fifo #(
   endgenerate
 
 endmodule
+
+// Pixel buffer on the core clock
+module hsr_pixel_buffer #(
+  parameter WIDTH = 102
+) (
+  input  wire             clk,
+  input  wire             rst_n,
+  input  wire             scan_en,
+  input  wire             clear,
+  input  wire             in_valid,
+  input  wire [WIDTH-1:0] in_data,
+  output wire             in_pop,
+  output wire             out_valid,
+  output wire [WIDTH-1:0] out_data,
+  input  wire             out_pop
+);
+
+  localparam DEPTH = 64;
+
+  reg [5:0] write_pointer;
+  reg [5:0] read_pointer;
+  reg [6:0] count;
+
+  // A clear drops the stored words at once and passes the FIFO's words through
+  wire held = (count != 7'd0) & ~clear;
+  wire full = (count == DEPTH);
+
+  // Store a word only when the framer does not take it straight from the FIFO
+  wire bypass = in_valid & ~held & out_pop;
+  wire write = in_valid & ~clear & ~full & ~bypass;
+  wire read = held & out_pop;
+
+  assign in_pop = bypass | write;
+  assign out_valid = held | in_valid;
+
+  // Storage gate, open only in the cycles that write a word
+  wire storage_clk;
+
+  hsr_clock_gate u_buffer_gate (
+    .clk         (clk),
+    .enable      (write),
+    .test_enable (scan_en),
+    .gated_clk   (storage_clk)
+  );
+
+  // Give each entry a gate of its own below it, so that no entry needs a hold mux
+  wire [WIDTH-1:0] stored [0:DEPTH-1];
+
+  genvar slot;
+
+  generate
+    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
+      wire            entry_clk;
+      reg [WIDTH-1:0] word;
+
+      hsr_clock_gate u_gate (
+        .clk         (storage_clk),
+        .enable      (write_pointer == slot),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+      );
+
+      always @(posedge entry_clk)
+        word <= in_data;
+
+      assign stored[slot] = word;
+    end
+  endgenerate
+
+  assign out_data = held ? stored[read_pointer] : in_data;
+
+  // Pointers and count
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_pointer <= 6'd0;
+      read_pointer  <= 6'd0;
+      count         <= 7'd0;
+    end else if (clear) begin
+      write_pointer <= 6'd0;
+      read_pointer  <= 6'd0;
+      count         <= 7'd0;
+    end else begin
+      if (write)
+        write_pointer <= write_pointer + 6'd1;
+      if (read)
+        read_pointer <= read_pointer + 6'd1;
+      count <= count + {6'd0, write} - {6'd0, read};
+    end
+  end
+
+endmodule
diff --git a/rtl/hsr_top.v b/rtl/hsr_top.v
index 5794bd7..dc34fc7 100644
--- a/rtl/hsr_top.v
+++ b/rtl/hsr_top.v
@@ -177,6 +177,9 @@ module hsr_top (
   wire         capture_write;
   wire [101:0] capture_entry;
   wire         capture_full;
+  wire         fifo_valid;
+  wire [101:0] fifo_entry;
+  wire         fifo_pop;
   wire         entry_valid;
   wire [101:0] entry;
   wire         entry_pop;
@@ -202,15 +205,35 @@ module hsr_top (
     .write_full   (capture_full),
     .read_clk     (clk),
     .read_rst_n   (front_rst_n),
-    .read_enable  (entry_pop),
-    .read_data    (entry),
-    .read_valid   (entry_valid)
+    .read_enable  (fifo_pop),
+    .read_data    (fifo_entry),
+    .read_valid   (fifo_valid)
   );
 
-  // Framer
+  // Pixel buffer
   wire        ctrl_enable;
   wire        ctrl_train;
   wire        core_busy_flush;
+
+  // Empty the buffer whenever the framer drops the FIFO's words
+  wire buffer_clear = ~ctrl_enable | ctrl_train | core_busy_flush;
+
+  hsr_pixel_buffer #(
+    .WIDTH (102)
+  ) u_pixel_buffer (
+    .clk       (clk),
+    .rst_n     (front_rst_n),
+    .scan_en   (scan_en),
+    .clear     (buffer_clear),
+    .in_valid  (fifo_valid),
+    .in_data   (fifo_entry),
+    .in_pop    (fifo_pop),
+    .out_valid (entry_valid),
+    .out_data  (entry),
+    .out_pop   (entry_pop)
+  );
+
+  // Framer
   wire        train_valid;
   wire        arr_valid;
   wire [9:0]  arr_index;
