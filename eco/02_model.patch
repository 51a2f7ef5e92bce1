--- a/model/hsr_model.py
+++ b/model/hsr_model.py
@@ -17,6 +17,8 @@
 WEIGHT_LIMIT = 1023
 VALUE_LIMIT = 65535
 COUNTER_LIMIT = 65535
+FRAME_COUNT_MODULUS = 1 << 32
+WRITABLE_COUNTERS = ("frame_done", "bad_frames", "saturate", "merge_error")
 OFFSET_MODULUS = 1 << 14
 
 
@@ -124,7 +126,17 @@
         self.i_last = 0
 
     def _count(self, name, amount=1):
-        self.counters[name] = min(self.counters[name] + amount, COUNTER_LIMIT)
+        if name == "frame_done":
+            self.counters[name] = (self.counters[name] + amount) % FRAME_COUNT_MODULUS
+        else:
+            self.counters[name] = min(self.counters[name] + amount, COUNTER_LIMIT)
+
+    # register writes between frames
+    def write_counter(self, name, value):
+        """A write of FRAME_COUNT loads the value, and a write of another counter clears it."""
+        if name not in WRITABLE_COUNTERS:
+            raise ValueError("no writable counter %r" % name)
+        self.counters[name] = value % FRAME_COUNT_MODULUS if name == "frame_done" else 0
 
     def state(self):
         return {"frame_stored": self.stored is not None,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,7 +2,7 @@
 
 import unittest
 
-from model.hsr_model import (HsrModel, UnwrittenMemoryRead, choose_shift, estimate_shift,
+from model.hsr_model import (COUNTER_LIMIT, HsrModel, UnwrittenMemoryRead, choose_shift, estimate_shift,
                              rotate_right, sad_table, split_shares,
                              subpixel_fraction)
 
@@ -313,5 +313,67 @@
         self.assertEqual(model.state()["r"], 1)
 
 
+
+class CounterWriteTest(unittest.TestCase):
+
+    def test_frame_count_wraps(self):
+        model = HsrModel(UNIFORM)
+        model.write_counter("frame_done", 0xFFFF_FFFE)
+        for _ in range(4):
+            model.frame(frame_at(0))
+        self.assertEqual(model.counters["frame_done"], 1)
+
+    def test_frame_count_passes_bit_16(self):
+        model = HsrModel(UNIFORM)
+        model.write_counter("frame_done", 0xFFFF)
+        model.frame(frame_at(0))
+        model.frame(frame_at(0))
+        self.assertEqual(model.counters["frame_done"], 0x1_0000)
+        model.write_counter("frame_done", 0x1_2345_6789)
+        self.assertEqual(model.counters["frame_done"], 0x2345_6789)
+
+    def test_write_clears_one_counter(self):
+        model = HsrModel(UNIFORM)
+        model.frame(flat_frame(4095), lanes_agree=False)
+        model.frame(flat_frame(4095), extra_lines=1)
+        model.counters["saturate"] = 7
+        model.counters["merge_error"] = 9
+        model.write_counter("bad_frames", 0x1234)
+        self.assertEqual(model.counters["bad_frames"], 0)
+        self.assertEqual(model.counters["saturate"], 7)
+        self.assertEqual(model.counters["merge_error"], 9)
+        self.assertEqual(model.counters["frame_done"], 1)
+        model.frame(flat_frame(4095), lanes_agree=False)
+        self.assertEqual(model.counters["bad_frames"], 1)
+        model.write_counter("saturate", 0)
+        model.write_counter("merge_error", 0xFFFF_FFFF)
+        self.assertEqual((model.counters["saturate"], model.counters["merge_error"]), (0, 0))
+
+    def test_sixteen_bit_counters_saturate(self):
+        model = HsrModel(UNIFORM)
+        for name in ("bad_frames", "saturate", "merge_error"):
+            model._count(name, COUNTER_LIMIT + 5)
+            self.assertEqual(model.counters[name], COUNTER_LIMIT)
+            model.write_counter(name, 0)
+            model._count(name)
+            self.assertEqual(model.counters[name], 1)
+
+    def test_unknown_counter(self):
+        model = HsrModel(UNIFORM)
+        self.assertRaises(ValueError, model.write_counter, "flush_done", 0)
+        self.assertRaises(ValueError, model.write_counter, "scan_end", 0)
+
+    def test_saturating_run_cleared_in_mid_scan(self):
+        model = HsrModel(UNIFORM)
+        pixels = frame_at(0)
+        for _ in range(33):
+            model.frame(pixels)
+        self.assertEqual(model.counters["saturate"], 1024)
+        model.write_counter("saturate", 0)
+        model.frame(pixels)
+        self.assertEqual(model.counters["saturate"], 1024)
+        self.assertEqual(model.counters["frame_done"], 33)
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
--- a/model/README.rst
+++ b/model/README.rst
@@ -44,6 +44,8 @@
                                                             ``offset`` (O), ``shift`` (D)
 ``state()``                                                 ``frame_stored``, ``banks_valid``, ``I_last``, ``r``,
                                                             ``s_prev``
+``write_counter(name, value)``                              a register write between frames: ``frame_done`` takes the
+                                                            value, ``bad_frames``, ``saturate`` and ``merge_error`` clear
 ==========================================================  ===============================================================
 
 ``line_lengths`` gives the pixels sent on each line (default ``(512, 512)``).
@@ -54,7 +56,8 @@
 
 ``r`` in ``state()`` is the rotation that the next frame's slots will use,
 (k + 1) mod 9 with k the frames stored so far in the scan. An abandoned frame
-does not count. Counters saturate at 65,535 as the registers do.
+does not count. ``frame_done`` wraps from 4,294,967,295 to 0 as ``FRAME_COUNT`` does,
+and the other counters saturate at 65,535 as their registers do.
 
 The model reads no bank or delay-memory word that was never written. If it
 would, it raises ``UnwrittenMemoryRead``, because such a read would mean that
