deliberate test bug
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -154,7 +154,7 @@
   // Writes that reach clk logic are refused while the core is in reset
   wire write_counter = (aw_word >= WORD_FRAMES) & (aw_word <= WORD_MERGE_ERRS);
   wire write_lane_errors = (aw_word[9:3] == 7'b0000010);
-  wire write_core = (aw_word == WORD_COMMAND) | write_counter | write_lane_errors;
+  wire write_core = (aw_word == WORD_COMMAND) | write_lane_errors;
   wire write_refused = write_table ? table_refused : (write_core & core_in_reset);
   wire write_plain = write_go & ~write_table;
   wire table_start_write = write_go & write_table & ~table_refused;
