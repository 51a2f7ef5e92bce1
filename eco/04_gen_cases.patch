--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -25,6 +25,23 @@
 RESET_CONFIG = 2
 RESET_BOTH = 3
 
+FRAME_COUNT = 0x014
+BAD_FRAME_COUNT = 0x018
+DROP_COUNT = 0x01C
+SATURATE_COUNT = 0x020
+MERGE_ERROR_COUNT = 0x024
+LANE_ERRORS = 0x040
+COUNTER_NAMES = {FRAME_COUNT: "frame_done", BAD_FRAME_COUNT: "bad_frames", SATURATE_COUNT: "saturate",
+                 MERGE_ERROR_COUNT: "merge_error"}
+IRQ_FRAME_DONE = 0
+IRQ_BAD_FRAME = 6
+
+
+def word(value):
+    """A 32-bit register value as the signed field that the bench reads with %d."""
+    value &= 0xFFFF_FFFF
+    return value - (1 << 32) if value >> 31 else value
+
 
 # Scene and frames
 
@@ -188,7 +205,7 @@
         self.collect()
         if self.model is not None and not cleared:
             for name, value in self.model.counters.items():
-                self.counter_base[name] = min(self.counter_base.get(name, 0) + value, 65535)
+                self.counter_base[name] = self.carry(name, self.counter_base.get(name, 0) + value)
         else:
             self.counter_base = {}
         self.model = HsrModel(table)
@@ -271,11 +288,34 @@
         self.op("ctrl_at", at, 3)
         self.scan_end()
 
+    @staticmethod
+    def carry(name, value):
+        return value % (1 << 32) if name == "frame_done" else min(value, 65535)
+
+    def counter_totals(self):
+        return {name: self.carry(name, value + self.counter_base.get(name, 0))
+                for name, value in self.model.counters.items()}
+
     def counters(self):
-        total = {name: min(value + self.counter_base.get(name, 0), 65535)
-                 for name, value in self.model.counters.items()}
+        total = self.counter_totals()
         self.op("counters", total["frame_done"], total["bad_frames"], total["saturate"])
 
+    def counts(self):
+        """Read the four model counters whole."""
+        total = self.counter_totals()
+        self.op("counts", word(total["frame_done"]), total["bad_frames"], total["saturate"], total["merge_error"])
+
+    def count_write(self, address, value):
+        self.op("count_write", address, word(value))
+        if address in COUNTER_NAMES:
+            self.counter_base.pop(COUNTER_NAMES[address], None)
+            self.model.write_counter(COUNTER_NAMES[address], value)
+
+    def timed_write(self, address, value, lost, after, irq_bit, job_cycle):
+        """Write a counter during the frame last given. The bench judges the value by the event's timing,
+        so the run writes a known value before the model's counts are read again."""
+        self.op("timed_write", address, word(value), word(lost), word(after), irq_bit, job_cycle)
+
     def state(self):
         state = self.model.state()
         self.op("state", int(state["frame_stored"]), int(state["banks_valid"]))
@@ -760,6 +800,79 @@
     return case
 
 
+def counters(scene, table, frame_done_at, bad_frame_at, sweep):
+    case = Case("counters", scene, 1500)
+    case.load_table(table)
+    case.counts()
+    case.op("ignored_writes")
+    case.ctrl(1)
+
+    case.note("FRAME_COUNT across bit 16 and across the wrap, frames at rest")
+    position = 5000
+    case.frame(position)
+    for preset, frames in ((0x0000_FFFE, 3), (0xFFFF_FFFD, 4)):
+        case.count_write(FRAME_COUNT, preset)
+        case.counts()
+        for _ in range(frames):
+            case.frame(position)
+            case.counts()
+
+    # Each frame completes the pass of the one before near its own end, so the
+    # write moves across that event by one pixel clock a frame
+    case.note("FRAME_COUNT written in the cycles of a FRAME_DONE event")
+    for step in range(sweep):
+        case.frame(position, check=False)
+        case.timed_write(FRAME_COUNT, 0xFFFF_FFFF, 0xFFFF_FFFF, 0, IRQ_FRAME_DONE, frame_done_at + step)
+    case.op("timed_met", FRAME_COUNT)
+    case.count_write(FRAME_COUNT, 0x8000_0000)
+    case.counts()
+
+    case.note("BAD_FRAME_COUNT cleared in the cycles of a bad frame's event")
+    for step in range(sweep):
+        case.frame(position, disagree=(0x20, 600, 3, 0), check=False)
+        case.timed_write(BAD_FRAME_COUNT, 0x5A5A_5A5A, 0, 1, IRQ_BAD_FRAME, bad_frame_at + step)
+    case.op("timed_met", BAD_FRAME_COUNT)
+    case.count_write(BAD_FRAME_COUNT, 0)
+    case.counts()
+
+    # Saturation starts with the 33rd good frame at rest
+    case.note("SATURATE_COUNT cleared in mid-scan")
+    while case.model.counters["saturate"] == 0:
+        case.frame(position)
+    case.frame(position)
+    case.counts()
+    case.count_write(SATURATE_COUNT, 0xFFFF)
+    case.counts()
+    case.frame(position)
+    case.counts()
+    case.count_write(BAD_FRAME_COUNT, 1)
+    case.count_write(MERGE_ERROR_COUNT, 0)
+    case.flush()
+    case.counts()
+
+    case.note("DROP_COUNT cleared in mid-scan")
+    case.op("drops", 1)
+    case.op("tready", 2, 3000, 1500)
+    position = case.frames(7000, 144, 5)
+    case.op("drop_clear")
+    case.op("tready", 2, 3000, 1500)
+    position = case.frames(position, 144, 4)
+    case.flush(delay_us=1)
+    case.op("drop_total", len(case.model.packets))
+    case.op("drops", 0)
+    case.counts()
+
+    case.note("writes during rst_n alone and after it")
+    for address, value in ((FRAME_COUNT, 0x1234_5678), (BAD_FRAME_COUNT, 1), (DROP_COUNT, 2), (SATURATE_COUNT, 3),
+                           (MERGE_ERROR_COUNT, 4), (LANE_ERRORS + 4 * 6, 5)):
+        case.op("reset_writes", address, word(value), 7)
+    return case
+
+
+RUNS = ("workload", "motion", "saturate", "stalls", "flush", "malformed", "training", "registers", "resets",
+        "flush_edge", "scan_end_stall", "counters")
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     scene = make_scene(1)
@@ -769,10 +882,18 @@
             for value in scene[row]:
                 out.write("%03x\n" % value)
     table = mixed_table(2)
-    for build in (workload, motion, saturate, stalls, flush, malformed, training, registers, resets):
-        build(scene, table).write()
-    flush_edge(scene, table, int(os.environ.get("HSR_EDGE_BLANK", "1325"))).write()
-    scan_end_stall(scene, table).write()
+    names = sys.argv[1:] or RUNS
+    for name in names:
+        if name not in RUNS:
+            sys.exit("gen_cases: no run %s" % name)
+    builds = {
+        "flush_edge": lambda: flush_edge(scene, table, int(os.environ.get("HSR_EDGE_BLANK", "1325"))),
+        "counters": lambda: counters(scene, table, int(os.environ.get("HSR_FRAME_DONE_AT", "1031")),
+                                     int(os.environ.get("HSR_BAD_FRAME_AT", "1028")), int(os.environ.get("HSR_SWEEP", "8"))),
+    }
+    for name in names:
+        build = builds.get(name) or (lambda: globals()[name](scene, table))
+        build().write()
 
 
 if __name__ == "__main__":
