deliberate test bug
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -166,7 +166,7 @@
   wire irq_status_write = write_plain & (aw_word == WORD_IRQ_STATUS);
   wire irq_enable_write = write_plain & (aw_word == WORD_IRQ_ENABLE);
   wire deskew_write = write_plain & (aw_word == WORD_DESKEW);
-  wire lane_errors_write = write_plain & write_lane_errors & ~core_in_reset;
+  wire lane_errors_write = write_plain & write_lane_errors;
   wire frame_count_write = write_plain & (aw_word == WORD_FRAMES) & ~core_in_reset;
   wire bad_frames_write = write_plain & (aw_word == WORD_BAD_FRAMES) & ~core_in_reset;
   wire drops_write = write_plain & (aw_word == WORD_DROPS) & ~core_in_reset;
