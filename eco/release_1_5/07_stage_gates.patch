--- a/rtl/slice/hsr_slice.v
+++ b/rtl/slice/hsr_slice.v
@@ -228,6 +228,7 @@
 
   hsr_slice_queue u_queue (
     .clk           (gated_clk),
+    .scan_en       (scan_en),
     .rst_n         (rst_n),
     .clear         (clear),
     .push_row      (finish_row),
@@ -250,7 +251,7 @@
     .pop_tag       (release_tag)
   );
 
-  // Dividers
+  // Dividers, whose stages run on gates shared by both lanes (release 1.5)
   wire        divided_valid_a;
   wire        divided_valid_b;
   wire [15:0] divided_value_a;
@@ -258,51 +259,60 @@
   wire [16:0] divided_side_a;
   wire [15:0] divided_side_b;
 
-  hsr_slice_divider #(
-    .SIDE_WIDTH (17)
-  ) u_divider_a (
-    .clk       (gated_clk),
-    .rst_n     (rst_n),
-    .clear     (clear),
-    .in_valid  (release_valid & release_valid_a),
-    .in_sum    (release_word_a[31:10]),
-    .in_weight (release_word_a[9:0]),
-    .in_side   ({release_row, release_tag}),
-    .out_valid (divided_valid_a),
-    .out_value (divided_value_a),
-    .out_side  (divided_side_a)
+  hsr_slice_dividers u_dividers (
+    .clk         (gated_clk),
+    .scan_en     (scan_en),
+    .rst_n       (rst_n),
+    .clear       (clear),
+    .in_valid_a  (release_valid & release_valid_a),
+    .in_sum_a    (release_word_a[31:10]),
+    .in_weight_a (release_word_a[9:0]),
+    .in_side_a   ({release_row, release_tag}),
+    .in_valid_b  (release_valid & release_valid_b),
+    .in_sum_b    (release_word_b[31:10]),
+    .in_weight_b (release_word_b[9:0]),
+    .in_side_b   (release_tag),
+    .out_valid_a (divided_valid_a),
+    .out_value_a (divided_value_a),
+    .out_side_a  (divided_side_a),
+    .out_valid_b (divided_valid_b),
+    .out_value_b (divided_value_b),
+    .out_side_b  (divided_side_b)
   );
 
-  hsr_slice_divider #(
-    .SIDE_WIDTH (16)
-  ) u_divider_b (
-    .clk       (gated_clk),
-    .rst_n     (rst_n),
-    .clear     (clear),
-    .in_valid  (release_valid & release_valid_b),
-    .in_sum    (release_word_b[31:10]),
-    .in_weight (release_word_b[9:0]),
-    .in_side   (release_tag),
-    .out_valid (divided_valid_b),
-    .out_value (divided_value_b),
-    .out_side  (divided_side_b)
+  // Output registers. Release 1.5: the value and tag registers run on a gate
+  // that opens when either divider's result is valid; the top reads them only
+  // in a lane's valid cycles. The valid, row and saturation flops stay on the
+  // slice's gated clock.
+  wire result_clk;
+
+  hsr_clock_gate u_result_gate (
+    .clk         (gated_clk),
+    .enable      (divided_valid_a | divided_valid_b),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
   );
 
-  // Output registers
   always @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       result_valid     <= 2'b00;
       result_row       <= 1'b0;
-      result_value     <= 32'd0;
-      result_tag       <= 32'd0;
       result_saturated <= 1'b0;
     end else begin
       result_valid     <= {divided_valid_b, divided_valid_a} & {2{~clear}};
       result_row       <= divided_side_a[16];
-      result_value     <= {divided_value_b, divided_value_a};
-      result_tag       <= {divided_side_b, divided_side_a[15:0]};
       result_saturated <= saturated;
     end
   end
 
+  always @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_value <= 32'd0;
+      result_tag   <= 32'd0;
+    end else begin
+      result_value <= {divided_value_b, divided_value_a};
+      result_tag   <= {divided_side_b, divided_side_a[15:0]};
+    end
+  end
+
 endmodule
--- a/rtl/slice/hsr_slice_divider.v
+++ b/rtl/slice/hsr_slice_divider.v
@@ -1,8 +1,17 @@
 // Pipelined mean divider
+// Release 1.5: the data flops of each stage run on that stage's gated clock
+// (stage_clk[0] the operand stage, stage_clk[k] quotient stage k), which the
+// slice opens when either divider has a valid word at the stage's input
+// (stage_load). The valid flops stay on clk, so a stage still empties and clear
+// still acts on the next edge. With KEEP_SIDE_TOP set, the top bit of the side
+// field stays on clk too and moves on every cycle as before.
 module hsr_slice_divider #(
-  parameter SIDE_WIDTH = 16
+  parameter SIDE_WIDTH = 16,
+  parameter KEEP_SIDE_TOP = 0
 ) (
   input  wire                  clk,
+  input  wire [16:0]           stage_clk,
+  output wire [16:0]           stage_load,
   input  wire                  rst_n,
   input  wire                  clear,
   input  wire                  in_valid,
@@ -16,6 +25,9 @@
 
   localparam STAGES = 16;
 
+  // Side bits on the stage clocks
+  localparam GATED_SIDE = SIDE_WIDTH - KEEP_SIDE_TOP;
+
   // Flattened stage outputs, stage 0 holds the prepared operands
   wire [STAGES:0]              valid_chain;
   wire [STAGES:0]              overflow_chain;
@@ -30,32 +42,55 @@
   reg [9:0]            prep_remainder;
   reg [15:0]           prep_bits;
   reg [9:0]            prep_weight;
-  reg [SIDE_WIDTH-1:0] prep_side;
+  reg [GATED_SIDE-1:0] prep_side;
+  wire [SIDE_WIDTH-1:0] prep_side_all;
 
   always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      prep_valid <= 1'b0;
+    else
+      prep_valid <= in_valid & ~clear;
+  end
+
+  always @(posedge stage_clk[0] or negedge rst_n) begin
     if (!rst_n) begin
-      prep_valid     <= 1'b0;
       prep_overflow  <= 1'b0;
       prep_remainder <= 10'd0;
       prep_bits      <= 16'd0;
       prep_weight    <= 10'd0;
-      prep_side      <= {SIDE_WIDTH{1'b0}};
+      prep_side      <= {GATED_SIDE{1'b0}};
     end else begin
-      prep_valid     <= in_valid & ~clear;
       prep_overflow  <= in_sum[21:12] >= in_weight;
       prep_remainder <= in_sum[21:12];
       prep_bits      <= {in_sum[11:0], 4'd0};
       prep_weight    <= in_weight;
-      prep_side      <= in_side;
+      prep_side      <= in_side[GATED_SIDE-1:0];
     end
   end
 
+  generate
+    if (KEEP_SIDE_TOP != 0) begin : g_prep_side_top
+      reg prep_side_top;
+
+      always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+          prep_side_top <= 1'b0;
+        else
+          prep_side_top <= in_side[SIDE_WIDTH-1];
+      end
+
+      assign prep_side_all = {prep_side_top, prep_side};
+    end else begin : g_prep_side_gated
+      assign prep_side_all = prep_side;
+    end
+  endgenerate
+
   assign valid_chain[0]                   = prep_valid;
   assign overflow_chain[0]                = prep_overflow;
   assign remainder_chain[9:0]             = prep_remainder;
   assign bits_chain[15:0]                 = prep_bits;
   assign weight_chain[9:0]                = prep_weight;
-  assign side_chain[SIDE_WIDTH-1:0]       = prep_side;
+  assign side_chain[SIDE_WIDTH-1:0]       = prep_side_all;
 
   // One quotient bit a stage, restoring
   genvar stage;
@@ -65,6 +100,7 @@
       wire [9:0]            remainder_in = remainder_chain[(stage-1)*10 +: 10];
       wire [15:0]           bits_in      = bits_chain[(stage-1)*16 +: 16];
       wire [9:0]            weight_in    = weight_chain[(stage-1)*10 +: 10];
+      wire [SIDE_WIDTH-1:0] side_in      = side_chain[(stage-1)*SIDE_WIDTH +: SIDE_WIDTH];
       wire [10:0]           partial      = {remainder_in, bits_in[15]};
       wire [11:0]           difference   = {1'b0, partial} - {2'b00, weight_in};
       wire                  quotient_bit = ~difference[11];
@@ -74,38 +110,142 @@
       reg [9:0]             remainder;
       reg [15:0]            bits;
       reg [9:0]             weight;
-      reg [SIDE_WIDTH-1:0]  side;
+      reg [GATED_SIDE-1:0]  side;
+      wire [SIDE_WIDTH-1:0] side_all;
 
       always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+          valid <= 1'b0;
+        else
+          valid <= valid_chain[stage-1] & ~clear;
+      end
+
+      always @(posedge stage_clk[stage] or negedge rst_n) begin
         if (!rst_n) begin
-          valid     <= 1'b0;
           overflow  <= 1'b0;
           remainder <= 10'd0;
           bits      <= 16'd0;
           weight    <= 10'd0;
-          side      <= {SIDE_WIDTH{1'b0}};
+          side      <= {GATED_SIDE{1'b0}};
         end else begin
-          valid     <= valid_chain[stage-1] & ~clear;
           overflow  <= overflow_chain[stage-1];
           remainder <= quotient_bit ? difference[9:0] : partial[9:0];
           bits      <= {bits_in[14:0], quotient_bit};
           weight    <= weight_in;
-          side      <= side_chain[(stage-1)*SIDE_WIDTH +: SIDE_WIDTH];
+          side      <= side_in[GATED_SIDE-1:0];
         end
       end
 
+      if (KEEP_SIDE_TOP != 0) begin : g_side_top
+        reg side_top;
+
+        always @(posedge clk or negedge rst_n) begin
+          if (!rst_n)
+            side_top <= 1'b0;
+          else
+            side_top <= side_in[SIDE_WIDTH-1];
+        end
+
+        assign side_all = {side_top, side};
+      end else begin : g_side_gated
+        assign side_all = side;
+      end
+
       assign valid_chain[stage]                             = valid;
       assign overflow_chain[stage]                          = overflow;
       assign remainder_chain[stage*10 +: 10]                = remainder;
       assign bits_chain[stage*16 +: 16]                     = bits;
       assign weight_chain[stage*10 +: 10]                   = weight;
-      assign side_chain[stage*SIDE_WIDTH +: SIDE_WIDTH]     = side;
+      assign side_chain[stage*SIDE_WIDTH +: SIDE_WIDTH]     = side_all;
     end
   endgenerate
 
+  // A stage loads when a valid word is at its input
+  assign stage_load = {valid_chain[STAGES-1:0], in_valid};
+
   // Clamp at 65535
   assign out_valid = valid_chain[STAGES];
   assign out_value = overflow_chain[STAGES] ? 16'hffff : bits_chain[STAGES*16 +: 16];
   assign out_side  = side_chain[STAGES*SIDE_WIDTH +: SIDE_WIDTH];
 
 endmodule
+
+// Both lanes' dividers with their shared stage gates
+module hsr_slice_dividers (
+  input  wire        clk,
+  input  wire        scan_en,
+  input  wire        rst_n,
+  input  wire        clear,
+  input  wire        in_valid_a,
+  input  wire [21:0] in_sum_a,
+  input  wire [9:0]  in_weight_a,
+  input  wire [16:0] in_side_a,
+  input  wire        in_valid_b,
+  input  wire [21:0] in_sum_b,
+  input  wire [9:0]  in_weight_b,
+  input  wire [15:0] in_side_b,
+  output wire        out_valid_a,
+  output wire [15:0] out_value_a,
+  output wire [16:0] out_side_a,
+  output wire        out_valid_b,
+  output wire [15:0] out_value_b,
+  output wire [15:0] out_side_b
+);
+
+  wire [16:0] stage_load_a;
+  wire [16:0] stage_load_b;
+  wire [16:0] stage_clk;
+
+  // One gate a stage, open when either lane has a valid word at the stage's input
+  genvar stage;
+
+  generate
+    for (stage = 0; stage <= 16; stage = stage + 1) begin : g_stage_gate
+      hsr_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (stage_load_a[stage] | stage_load_b[stage]),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk[stage])
+      );
+    end
+  endgenerate
+
+  // Divider A keeps the row bit on clk, since the top reads slice 0's row whenever any lane of
+  // any slice is valid
+  hsr_slice_divider #(
+    .SIDE_WIDTH    (17),
+    .KEEP_SIDE_TOP (1)
+  ) u_divider_a (
+    .clk        (clk),
+    .stage_clk  (stage_clk),
+    .stage_load (stage_load_a),
+    .rst_n      (rst_n),
+    .clear      (clear),
+    .in_valid   (in_valid_a),
+    .in_sum     (in_sum_a),
+    .in_weight  (in_weight_a),
+    .in_side    (in_side_a),
+    .out_valid  (out_valid_a),
+    .out_value  (out_value_a),
+    .out_side   (out_side_a)
+  );
+
+  hsr_slice_divider #(
+    .SIDE_WIDTH    (16),
+    .KEEP_SIDE_TOP (0)
+  ) u_divider_b (
+    .clk        (clk),
+    .stage_clk  (stage_clk),
+    .stage_load (stage_load_b),
+    .rst_n      (rst_n),
+    .clear      (clear),
+    .in_valid   (in_valid_b),
+    .in_sum     (in_sum_b),
+    .in_weight  (in_weight_b),
+    .in_side    (in_side_b),
+    .out_valid  (out_valid_b),
+    .out_value  (out_value_b),
+    .out_side   (out_side_b)
+  );
+
+endmodule
--- a/rtl/slice/hsr_slice_queue.v
+++ b/rtl/slice/hsr_slice_queue.v
@@ -1,6 +1,7 @@
 // Slice row queues
 module hsr_slice_queue (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        rst_n,
   input  wire        clear,
   input  wire        push_row,
@@ -51,6 +52,7 @@
 
   hsr_slice_row_queue u_first_row (
     .clk         (clk),
+    .scan_en     (scan_en),
     .rst_n       (rst_n),
     .clear       (clear),
     .left_push   (left_push & ~push_row),
@@ -64,6 +66,7 @@
 
   hsr_slice_row_queue u_second_row (
     .clk         (clk),
+    .scan_en     (scan_en),
     .rst_n       (rst_n),
     .clear       (clear),
     .left_push   (left_push & push_row),
--- a/rtl/slice/hsr_slice_row_queue.v
+++ b/rtl/slice/hsr_slice_row_queue.v
@@ -1,6 +1,9 @@
 // Four-entry queue of one row
+// Release 1.5: each entry runs on a clock gate of its own, open in the cycles
+// in which the entry is written, and holds without a feedback mux otherwise.
 module hsr_slice_row_queue (
   input  wire        clk,
+  input  wire        scan_en,
   input  wire        rst_n,
   input  wire        clear,
   input  wire        left_push,
@@ -28,30 +31,54 @@
   wire [1:0]  second_slot  = write_pointer + 2'd1;
   wire [1:0]  push_count   = {1'b0, first_write} + {1'b0, second_write};
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Entry k is written by the first word when the write pointer is at k, or
+  // by the second (the right word) when it is one past k
+  wire [3:0] entry_write;
+  wire [3:0] entry_first;
+  wire [3:0] entry_clk;
+
+  genvar slot;
+
+  generate
+    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry_gate
+      assign entry_first[slot] = first_write & (first_slot == slot);
+      assign entry_write[slot] = entry_first[slot] | (second_write & (second_slot == slot));
+
+      hsr_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (entry_write[slot]),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk[slot])
+      );
+    end
+  endgenerate
+
+  always @(posedge entry_clk[0] or negedge rst_n) begin
+    if (!rst_n)
       entry_0 <= 82'd0;
+    else
+      entry_0 <= entry_first[0] ? first_entry : right_entry;
+  end
+
+  always @(posedge entry_clk[1] or negedge rst_n) begin
+    if (!rst_n)
       entry_1 <= 82'd0;
+    else
+      entry_1 <= entry_first[1] ? first_entry : right_entry;
+  end
+
+  always @(posedge entry_clk[2] or negedge rst_n) begin
+    if (!rst_n)
       entry_2 <= 82'd0;
+    else
+      entry_2 <= entry_first[2] ? first_entry : right_entry;
+  end
+
+  always @(posedge entry_clk[3] or negedge rst_n) begin
+    if (!rst_n)
       entry_3 <= 82'd0;
-    end else begin
-      if (first_write & (first_slot == 2'd0))
-        entry_0 <= first_entry;
-      else if (second_write & (second_slot == 2'd0))
-        entry_0 <= right_entry;
-      if (first_write & (first_slot == 2'd1))
-        entry_1 <= first_entry;
-      else if (second_write & (second_slot == 2'd1))
-        entry_1 <= right_entry;
-      if (first_write & (first_slot == 2'd2))
-        entry_2 <= first_entry;
-      else if (second_write & (second_slot == 2'd2))
-        entry_2 <= right_entry;
-      if (first_write & (first_slot == 2'd3))
-        entry_3 <= first_entry;
-      else if (second_write & (second_slot == 2'd3))
-        entry_3 <= right_entry;
-    end
+    else
+      entry_3 <= entry_first[3] ? first_entry : right_entry;
   end
 
   // Advance the pointers and the count
