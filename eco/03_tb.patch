--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -990,21 +990,190 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Counter writes
+
+  // Number the cfg_clk cycles, and note the cycle in which bvalid first shows
+  // and the first cycle in which irq shows after the bench arms the watch
+  int cfg_cycle = 0;
+  int bvalid_rise_cycle = -1;
+  int irq_rise_cycle = -1;
+  bit irq_watch = 1'b0;
+
+  always @(posedge cfg_clk)
+    cfg_cycle++;
+
+  initial begin
+    bit bvalid_was = 1'b0;
+    bit irq_was = 1'b0;
+    forever begin
+      @(posedge cfg_clk);
+      #(cfg_sample_delay);
+      if (s_axil_bvalid && !bvalid_was)
+        bvalid_rise_cycle = cfg_cycle;
+      if (irq_watch && irq && !irq_was && irq_rise_cycle < 0)
+        irq_rise_cycle = cfg_cycle;
+      bvalid_was = s_axil_bvalid;
+      irq_was = irq;
+    end
+  end
+
+  // Outcomes of the timed writes of each counter word: event before, in and after the strobe
+  int timed_before [16] = '{default: 0};
+  int timed_met [16] = '{default: 0};
+  int timed_after [16] = '{default: 0};
+  int drops_cleared = 0;
+
+  function automatic string counter_name(logic [11:0] address);
+    case (address)
+      FRAME_COUNT:       return "FRAME_COUNT";
+      BAD_FRAME_COUNT:   return "BAD_FRAME_COUNT";
+      DROP_COUNT:        return "DROP_COUNT";
+      SATURATE_COUNT:    return "SATURATE_COUNT";
+      MERGE_ERROR_COUNT: return "MERGE_ERROR_COUNT";
+      default:           return $sformatf("LANE_ERRORS[%0d]", (address - LANE_ERRORS) / 4);
+    endcase
+  endfunction
+
+  // Write a counter while the job last pushed is on the lanes, and judge the
+  // value by where its one event fell against the write's strobe. The strobe
+  // is the cfg_clk cycle B in which bvalid first shows. IRQ_STATUS takes the
+  // event at the edge after the clk edge that counts it, or at that edge, so
+  // with irq first high in cycle M the event counted at edge M-1 or half a
+  // cycle before it. M = B+2 is the event inside the strobe, which is lost.
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] value, input logic [31:0] lost,
+                             input logic [31:0] after, input int irq_bit, input int job_cycle);
+    logic [31:0] data;
+    int          word;
+    int          strobe;
+    int          offset;
+    axi_write(IRQ_ENABLE, 32'h1 << irq_bit);
+    axi_write(IRQ_STATUS, 32'h7F);
+    irq_rise_cycle = -1;
+    irq_watch = 1'b1;
+    wait_job_cycle(job_cycle);
+    axi_write(address, value);
+    strobe = bvalid_rise_cycle;
+    wait_phy_idle();
+    wait_us(2.0);
+    irq_watch = 1'b0;
+    axi_write(IRQ_ENABLE, 32'h0);
+    axi_read(address, data);
+    word = (address >> 2) & 15;
+    if (irq_rise_cycle < 0) begin
+      fail($sformatf("%s timed write: no event during job %0d", counter_name(address), jobs_pushed - 1));
+      return;
+    end
+    offset = irq_rise_cycle - 2 - strobe;
+    note($sformatf("%s written at job cycle %0d, event %0d cfg_clk cycles after the strobe, reads 0x%08h",
+                   counter_name(address), job_cycle, offset, data));
+    if (offset < 0)
+      timed_before[word]++;
+    else if (offset == 0)
+      timed_met[word]++;
+    else
+      timed_after[word]++;
+    if (data !== (offset > 0 ? after : lost))
+      fail($sformatf("%s reads 0x%08h with its event %0d cfg_clk cycles after the write's strobe, expected 0x%08h",
+                     counter_name(address), data, offset, offset > 0 ? after : lost));
+  endtask
+
+  // Each write of a counter or LANE_ERRORS in a core reset: SLVERR and no change
+  // while rst_n is low, then one write a cycle later on each release, with a
+  // STATUS read in the next cycle. A write is refused exactly while CORE_RESET
+  // is set in its own cycle, so each response must follow the STATUS bit that
+  // the write before it saw. rst_n rises while the first write is under way,
+  // because CORE_RESET ends before a write started at the release is decided.
+  task automatic reset_writes(input logic [11:0] address, input logic [31:0] value, input int tries);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] effect;
+    int          response;
+    int          read_response;
+    realtime     write_accepted;
+    realtime     read_accepted;
+    int          release_cycle;
+    int          first_cycle;
+    bit          reset_before;
+    bit          boundary_seen;
+    bit          first_okay_seen;
+    realtime     start;
+    effect = (address == FRAME_COUNT) ? value : 32'h0;
+    reset_before = 1'b1;
+    boundary_seen = 1'b0;
+    first_okay_seen = 1'b0;
+    first_cycle = 0;
+    for (int try = 0; try < tries; try++) begin
+      cfg_drive_point();
+      start = $realtime;
+      rst_n = 1'b0;
+      axi_write_response(address, value, response);
+      if (response != RESP_SLVERR)
+        fail($sformatf("%s write during rst_n got response %0d, expected SLVERR", counter_name(address), response));
+      axi_write_response(STATUS, 32'hFFFF_FFFF, response);
+      if (response != RESP_OKAY)
+        fail($sformatf("STATUS write during rst_n got response %0d, expected OKAY", response));
+      check_read(address, 32'hFFFF_FFFF, 32'h0, {counter_name(address), " after a refused write during rst_n"});
+      wait_ns(250.0 - ($realtime - start));
+      cfg_drive_point();
+      fork
+        begin
+          repeat (3)
+            cfg_drive_point();
+          rst_n = 1'b1;
+          release_cycle = cfg_cycle;
+        end
+        begin
+          repeat (try)
+            cfg_drive_point();
+          axi_write_and_read(address, value, STATUS, response, status, read_response, write_accepted, read_accepted);
+        end
+      join
+      if (try == 0)
+        first_cycle = bvalid_rise_cycle - 1 - release_cycle;
+      else if (bvalid_rise_cycle - 1 - release_cycle != first_cycle + try)
+        fail($sformatf("%s write %0d after rst_n decided in cycle %0d of the release, expected %0d",
+                       counter_name(address), try, bvalid_rise_cycle - 1 - release_cycle, first_cycle + try));
+      if (try == 0 && !status[4])
+        fail($sformatf("%s: CORE_RESET already clear after the first write that follows rst_n", counter_name(address)));
+      if (response != (reset_before ? RESP_SLVERR : RESP_OKAY))
+        fail($sformatf("%s write in cycle %0d after rst_n rose, CORE_RESET %0d in it, got response %0d",
+                       counter_name(address), first_cycle + try, reset_before, response));
+      if (response == RESP_SLVERR && !status[4])
+        boundary_seen = 1'b1;
+      if (response == RESP_OKAY && boundary_seen && reset_before == 1'b0 && !first_okay_seen) begin
+        first_okay_seen = 1'b1;
+        note($sformatf("%s write answered OKAY in the first cycle after CORE_RESET, cycle %0d after rst_n rose",
+                       counter_name(address), first_cycle + try));
+      end
+      axi_read(address, data);
+      if (response == RESP_OKAY && data !== effect)
+        fail($sformatf("%s reads 0x%08h after a write answered OKAY, expected 0x%08h", counter_name(address), data, effect));
+      if (response != RESP_OKAY && data !== 32'h0)
+        fail($sformatf("%s reads 0x%08h after a refused write, expected 0", counter_name(address), data));
+      reset_before = status[4];
+    end
+    if (!boundary_seen || !first_okay_seen)
+      fail($sformatf("%s writes after rst_n never met the end of CORE_RESET", counter_name(address)));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Case files
 
   int ops_file;
 
+  localparam string CASES = "build/eco/tests/cases/";
+
   task automatic open_case();
     string path;
-    path = {"tests/cases/", test_name, ".ops"};
+    path = {CASES, test_name, ".ops"};
     ops_file = $fopen(path, "r");
     if (ops_file == 0) begin
       $display("BENCH FAIL cannot open %s (run from the project root)", path);
       $finish;
     end
-    $readmemh("tests/cases/scene.hex", hsr_tb_pkg::scene);
-    $readmemh({"tests/cases/", test_name, ".tbl"}, tables);
-    $readmemh({"tests/cases/", test_name, ".pkt"}, expected_packets);
+    $readmemh({CASES, "scene.hex"}, hsr_tb_pkg::scene);
+    $readmemh({CASES, test_name, ".tbl"}, tables);
+    $readmemh({CASES, test_name, ".pkt"}, expected_packets);
   endtask
 
   // ---------------------------------------------------------------------
@@ -1019,6 +1188,7 @@
     phy_job_t    job;
     int          pulse_start;
     bit          frame_ended;
+    logic [11:0] ignored [4] = '{STATUS, OFFSET, SHIFT, LANE_LOCK};
 
     while (!$feof(ops_file)) begin
       line = "";
@@ -1362,6 +1532,75 @@
         "mark":
           $display("FIGURE %s_ns %0d", line.substr(5, line.len() - 2), $rtoi($realtime));
 
+        "counts": begin
+          // counts FRAMES BAD SATURATE MERGE: whole words, FRAME_COUNT with its top half
+          wait_phy_idle();
+          wait_us(2.0);
+          check_read(FRAME_COUNT, 32'hFFFF_FFFF, a[0], "FRAME_COUNT");
+          check_read(BAD_FRAME_COUNT, 32'hFFFF_FFFF, a[1], "BAD_FRAME_COUNT");
+          check_read(SATURATE_COUNT, 32'hFFFF_FFFF, a[2], "SATURATE_COUNT");
+          check_read(MERGE_ERROR_COUNT, 32'hFFFF_FFFF, a[3], "MERGE_ERROR_COUNT");
+        end
+
+        "count_write": begin
+          settle();
+          axi_write(12'(a[0]), a[1]);
+        end
+
+        "timed_write":
+          // timed_write ADDRESS VALUE LOST AFTER IRQ_BIT JOB_CYCLE
+          timed_write(12'(a[0]), a[1], a[2], a[3], a[4], a[5]);
+
+        "timed_met": begin
+          // timed_met ADDRESS: some timed write met its event
+          note($sformatf("%s timed writes: %0d events before the strobe, %0d in it, %0d after", counter_name(12'(a[0])),
+                         timed_before[(a[0] >> 2) & 15], timed_met[(a[0] >> 2) & 15], timed_after[(a[0] >> 2) & 15]));
+          if (timed_met[(a[0] >> 2) & 15] == 0)
+            fail($sformatf("no %s write met its event", counter_name(12'(a[0]))));
+        end
+
+        "ignored_writes": begin
+          // Write every other read-only register, which must keep its value
+          foreach (ignored[i]) begin
+            axi_read(ignored[i], data);
+            axi_write(ignored[i], ~data);
+            check_read(ignored[i], 32'hFFFF_FFFF, data, "read-only register after a write");
+          end
+        end
+
+        "drop_clear": begin
+          // Let the FIFO drain so that nothing drops, then clear DROP_COUNT
+          tready_mode = 0;
+          wait_us(2.0);
+          axi_read(DROP_COUNT, data);
+          note($sformatf("DROP_COUNT %0d cleared", data));
+          if (data == 0)
+            fail("stall pattern dropped no packet before the clear");
+          drops_cleared += int'(data);
+          axi_write(DROP_COUNT, 32'hFFFF_FFFF);
+          check_read(DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after a write");
+        end
+
+        "drop_total": begin
+          // drop_total MODEL: delivered packets and every drop, cleared ones included
+          wait_phy_idle();
+          tready_mode = 0;
+          wait_us(10.0);
+          axi_read(DROP_COUNT, data);
+          note($sformatf("%0d packets delivered, DROP_COUNT %0d, %0d cleared, model %0d", received_segment, data,
+                         drops_cleared, a[0]));
+          if (received_segment + int'(data) + drops_cleared != a[0])
+            fail($sformatf("delivered %0d + DROP_COUNT %0d + cleared %0d differs from %0d model packets",
+                           received_segment, data, drops_cleared, a[0]));
+          if (data == 0)
+            fail("stall pattern dropped no packet after the clear");
+          dropped_seen += a[0] - expected_index;
+          expected_index = a[0];
+        end
+
+        "reset_writes":
+          reset_writes(12'(a[0]), a[1], a[2]);
+
         "end":
           break;
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,8 @@
 model takes its work from variables in ``hsr_tb_pkg``, so the bench never
 reaches inside the design.
 
-Each run reads a list of operations from ``tests/cases/NAME.ops``: frames,
+Each run reads a list of operations from ``build/eco/tests/cases/NAME.ops``
+in the patched copy of release 1.2: frames,
 register writes, FLUSH commands, resets and checks. Every frame is cut from a
 textured scene (``tests/cases/scene.hex``) at a position given in 1/16 column,
 with a bilinear split for the fraction, so the motion estimator has real
@@ -25,6 +26,7 @@
 .. code-block:: shell
 
    python3 tests/gen_cases.py        # after a change to the model or the runs
+   python3 tests/gen_cases.py counters   # or only some
    tb/run_bench.sh                   # build and run every run
    tb/run_bench.sh motion flush      # or only some
 
@@ -79,6 +81,9 @@
    * - scan_end_stall
      - Random ``m_axis_tready`` over five frames, then ``m_axis_tready`` low from the first line of a scan-ending frame, for longer than the flush takes. ``FLUSH_DONE`` and ``SCAN_END`` must come while the FIFO waits, and delivered packets plus ``DROP_COUNT`` must equal the model's packets
      - meeting cases
+   * - counters
+     - Frames at rest with ``FRAME_COUNT`` written to 0x0000_FFFE and 0xFFFF_FFFD and read whole across bit 16 and the wrap. ``FRAME_COUNT`` written against FRAME_DONE and ``BAD_FRAME_COUNT`` cleared against a bad frame, eight frames each with the write one pixel clock later every frame. ``SATURATE_COUNT`` cleared in mid-scan once saturation starts, ``DROP_COUNT`` cleared between stalls and checked with delivered packets, the other read-only registers written. Last, each counter and ``LANE_ERRORS[6]`` written during ``rst_n`` alone and once in each of the seven cycles after it
+     - counter writes
 
 Every run checks each packet against the model in order. With
 ``m_axis_tready`` high the model's packets must come out exactly, none missing
@@ -155,6 +160,22 @@
 * A column-table write answered OKAY must have changed the word, and one
   answered SLVERR must have left it unchanged. After ``cfg_rst_n`` abandons the
   write, either value is accepted.
+* A timed counter write is judged by where its event fell, which the bench
+  sees only through ``irq``. The write's strobe is the ``cfg_clk`` cycle B in
+  which ``bvalid`` first shows, and the counter sees it at the ``clk`` edges in
+  the middle of B and at the start of B+1. With ``irq`` first high in cycle M,
+  the event reached the counter at the edge in the middle of M-2 or at the
+  start of M-1, so M = B+2 is an event inside the strobe and is lost, and
+  M > B+2 counts after the write. The run fails unless one write of each sweep met its event.
+  It can't tell the two ``clk`` cycles of the strobe apart, and saturation and
+  drop events come in bursts that ``irq`` does not resolve, so the cycle-exact
+  cases are left to the unit bench of the counters.
+* After ``rst_n`` alone, each write comes with a ``STATUS`` read that is
+  decided in the next cycle, and ``rst_n`` rises while the first write is under
+  way. A write must be refused exactly when the write before it, one cycle
+  earlier, read ``CORE_RESET`` set. The counters are cleared by ``rst_n`` and
+  nothing counts after it, so only ``FRAME_COUNT`` shows a refused write by
+  its value, and the other writes are judged by their responses.
 
 Faults found
 ------------
