deliberate test bug
--- a/rtl/hsr_regs.v
+++ b/rtl/hsr_regs.v
@@ -167,7 +167,7 @@
   wire irq_enable_write = write_plain & (aw_word == WORD_IRQ_ENABLE);
   wire deskew_write = write_plain & (aw_word == WORD_DESKEW);
   wire lane_errors_write = write_plain & write_lane_errors & ~core_in_reset;
-  wire frame_count_write = write_plain & (aw_word == WORD_FRAMES) & ~core_in_reset;
+  wire frame_count_write = write_plain & (aw_word == WORD_FRAMES);
   wire bad_frames_write = write_plain & (aw_word == WORD_BAD_FRAMES) & ~core_in_reset;
   wire drops_write = write_plain & (aw_word == WORD_DROPS) & ~core_in_reset;
   wire saturates_write = write_plain & (aw_word == WORD_SATURATES) & ~core_in_reset;
