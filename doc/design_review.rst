Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through the requirements and the plan. A second review
of the plan added cases S1 to S5. Each row gives the failing case, its
severity, the fix that the specification now carries, and the testbench run
(``+test=NAME``) or layout run that covers it. Runs are listed in the
testbench's own table; a row whose cover has not passed yet is marked open in
the project's pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - One pixel finishes two words (the offset falls by 2 or more at column 0).
       One divider per lane behind a plain FIFO then interleaves the rows of two
       scene columns, and the merge pairs them under one tag.
     - A queue for each row releases both rows of one scene column before the
       next. The merge checks that all 16 tags agree.
     - ``motion`` (steady motion of -2 and +9 columns a frame), every packet
       against the model
   * - R2
     - serious
     - Column pair 255 is read in the last two slots of the next frame, so it
       would wait a whole frame and be split with the wrong offset.
     - Processing runs four steps behind the arrivals, four tail steps follow
       each frame, and the offset changes with the pass.
     - ``motion`` (column 511 checked in every frame with changing motion)
   * - R3
     - serious
     - After enable the last profile was never written, so its reads are
       unknown and reach the offset, every address and the tag. A flat scene
       makes the fit divide by zero.
     - The first good frame's profile becomes the last profile with increment
       0. The fraction is 0 for a zero denominator. No SRAM read reaches control
       before it was written.
     - ``motion`` (flat first scene), four-state reset simulation
   * - R4
     - serious
     - With ``tready`` low the beat FIFO fills and a packet leaves with one beat.
     - The FIFO admits and drops whole packets and counts the drops.
     - ``stalls``
   * - R5
     - serious
     - A slice's enable flop on its own gated clock never wakes it, and gating
       by frame timing stops the blanking work.
     - Enables are held on the free-running clock and follow busy state.
       ``active`` leads the first step by 2 cycles.
     - ``workload`` (idle stretch and restart), ``flush``, idle-power script
   * - R6
     - serious
     - FLUSH leaves the last frame stored, so the next scan processes it again
       and stale values leave under new columns.
     - FLUSH ends in the after-enable state.
     - ``flush`` (two scans, no stale packet)
   * - R7
     - serious
     - At 20 um2 a cell the planned slice holds its cells at 37%, not 62%, and a
       2:1 outline leaves 18 um beside the delay macro.
     - Utilization counts the core less macros and halos. Slice width comes from
       the side strip, height from the measured cell area.
     - floorplan check script, first placement of each level
   * - R8
     - minor
     - A single last-write register forwards the wrong row's sum.
     - Each read is compared with the write at the same edge and the one
       behind it, newest first.
     - ``workload`` and ``stalls`` (back-to-back and bubbly steps)
   * - R9
     - minor
     - A reading of the reorder as "read slots 0, 2, 4" is wrong for slot 1.
     - The read address is stated as rotr(t, (k+1) mod 9).
     - ``workload`` (more than nine frames)
   * - R10
     - minor
     - Column 511's right share can land in scene column I in the same frame.
     - Column 511 makes no right update.
     - ``motion`` (uniform band table)
   * - R11
     - minor
     - Separately saturating sums give a wrong mean after 40 frames at rest.
     - An update past a weight sum of 1,023 is skipped whole and counted.
     - ``saturate``
   * - R12
     - minor
     - A table write while running relabels finished words.
     - Table accesses get SLVERR while enabled.
     - ``registers``
   * - R13
     - minor
     - With ``rst_n`` alone the registers accept a table write that the core
       cannot take, and ``cfg_rst_n`` changes core settings mid-cycle.
     - SLVERR for core accesses during core reset; core-facing registers take
       ``cfg_rst_n`` at a ``cfg_clk`` edge.
     - ``resets``
   * - R14
     - minor
     - A frame that stops after one line needs 448 pads per lane but has 64
       pixel clocks of blanking.
     - Pad only the end of the second line, at most 64 pixels. Otherwise end
       the scan as FLUSH does.
     - ``malformed``
   * - R15
     - minor
     - A test clock mux outside the 0.6 ns insertion budget breaks capture hold.
     - The budget includes the test clock mux. The figure itself was later
       replaced by the capture's hold rule (L1).
     - placed and routed timing of the capture paths at both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A scan that ends in mid-frame finishes words that the stored frame has
       not yet reached, so no single offset tags every word right, and some
       words still hold a column that left.
     - The flush sequence first completes the stored frame's pass from the
       delay memory without writes, then drains every word with the offset of
       that pass.
     - ``malformed`` (frame that stops after its first line), ``training``
       (training set inside a frame), model unit test
   * - S2
     - serious
     - A bad first frame leaves the last profile and the banks uninitialized,
       and a scan end then outputs power-up contents.
     - The first-frame rules apply to the first good frame. Passes before it
       are skip passes, and a drain runs only once the banks are valid.
     - ``malformed`` (first frame bad), model unit test
   * - S3
     - serious
     - FLUSH after the clocks have gated off, or one that outlasts the gated
       period, never completes.
     - A pending or running flush, and a pending column-table access, keep the
       clocks on; a flush starts only once its clocks run.
     - ``flush`` (FLUSH 20 us and 5 us after the last frame)
   * - S4
     - serious
     - A lane stuck at zero passes the self-synchronizing check and locks.
     - An all-zero history counts as an error.
     - ``training``
   * - S5
     - minor
     - Motion is undefined for tied SADs and at the ends of the range.
     - Ties take the shift nearest the previous shift, then the smaller. The
       fraction is 0 at either end and for a zero denominator.
     - ``motion`` (flat scene), motion unit bench

Later entries
-------------

Two findings came from the layout and were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - The 0.6 ns budget of R15 assumed a positive hold time at the capture
       registers. The fanout limit of 8 needs four tree levels for the 954
       pixel registers, and with the test clock mux the routed tree takes
       about 0.75 ns at the slow corner, so the budget can't be met, while
       the capture it protects still has over 0.3 ns of hold.
     - The capture's hold sets the budget: at least 0.1 ns of hold slack on
       every PHY-to-capture path, flat, at the slow and fast corners, with
       the PHY launching 0.8 ns after its clock pin. That allows
       0.65 ns plus the data path less the flop's hold time (at least 0.873
       and 0.743 ns).
     - ``make clock-report-top`` (budget from each capture register's
       slack, both corners), ``make flat-timing`` (0.1 ns floor)
   * - L2
     - serious
     - ``VSSRX`` ran 210 um of 8 um Metal5 from the PHY pin to the west edge
       and dropped 27.6 mV at 10 mA, 2.3% of 1.2 V, over the top's 1.5%
       share of the 3% for the rail.
     - Each PHY pin is widened on Metal5 and joined by a via array to a 7 um
       TopMetal1 rail in the keep-out strip, with its own TopMetal1 pin on
       the west edge (6.73 mV on ``VSSRX``, 1.42 mV on ``VDDRX``).
     - ``make phy-rails`` with its bad-input test, the floorplan check
       (rails in the keep-out and apart from ``VDD`` and ``VSS``)

Release 1.1 entries
-------------------

The plan for release 1.1 (clock gates on the north-band pipeline and the lane
checks, for idle power) was reviewed before its RTL was written. Its four
findings were folded into the plan, and each has a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The lane checks stop a few cycles after training ends. A register
       write that clears a lane's error count pulses the clear for one
       ``cfg_clk`` cycle while their clock is stopped, so the count stays,
       and the training run's clear with training off fails.
     - The lane checks' gate is also open in any cycle in which a clear is
       written. The checks run on ``clk``.
     - the locked ``training`` run (clear with training off and on);
       ``tb_lane_checks`` in the I/O unit benches, which clears a count
       while the clock is stopped and is seen to fail with the clear taken
       out of the enable
   * - P2
     - serious
     - ``slice_active`` is the bus gates' request and also the ``active``
       field that the gated stages carry. Each register between
       ``slice_active`` and group 0's gate delays ``active`` at the slice but
       not the first step: with two, ``active`` leads by one cycle; with
       three, the step is lost. A longer wake lead in the sequencer would
       fill the 8-word FIFO at the first frame after idle.
     - Group 0's enable register takes the next state of ``slice_active``,
       so the gate opens on the edge that first captures it; the wake lead is
       unchanged.
     - ``make active-lead`` and ``make active-lead-routed`` (lead of
       ``active`` at every slice port after each idle stretch, on the RTL
       and the routed top), seen to fail with one and with two extra
       registers in the enable path (``make active-lead-test``)
   * - P3
     - medium
     - Gating the pixel FIFO puts a size-1 gate ahead of each 102-flop word,
       0.2 to 0.3 ns more ``pix_clk`` insertion at the slow corner, where the
       capture's hold budget is nearly used.
     - The FIFO is not gated in release 1.1.
     - ``make clock-report-top`` (pixel tree against the capture budget, both
       corners) and ``make flat-timing`` (capture hold floor of 0.1 ns)
   * - P4
     - minor
     - The plan said that chain membership does not change, which full scan
       contradicts, because the new enable and hold flops are registers too.
     - The new flops are scan flops and join the chain of their region; the
       chain table in the floorplan is updated.
     - ``make scan-sim`` (shift through every chain of both levels) and
       ``make check-floorplan``

Release 1.2 entries
-------------------

The plan for release 1.2 (the event counters, as an ECO on release 1.1's
layout) was reviewed before its patch was written. The three findings were
folded into the plan, and each has a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The counters' upper bits and the wrap are out of reach of every
       top-level run: bit 16 first changes after 65,536 frames, 0.71 s of
       simulated time. The locked testbench reads every counter under the
       mask 0xFFFF, and ``MERGE_ERROR_COUNT`` never leaves 0 at the top, so
       a patch that keeps the saturation, loses the carry into bit 16 or
       never clears, passes every locked run.
     - A write presets ``FRAME_COUNT``, so one run presets it near bit 16
       and near the wrap and reads it whole across both. The twelfth run
       also clears the counters that count at the top. A unit bench covers
       saturation, the clears and a clear against an event in each ``clk``
       cycle of its strobe. The ECO's mutant draw runs before any layout
       work.
     - the testbench run ``counters``; ``make unit-eco``, seen to fail with
       ``frame_count_saturates`` and ``event_wins_clear``
       (``eco/unit/README.rst``); the mutant bar of the ECO's sign-off
   * - E2
     - serious
     - The clear strobes are ``cfg_clk`` registers, as ``lane_clear`` is.
       Clocked from the ``clk`` tree, a strobe lasts one ``clk`` cycle, so an
       event in the second ``clk`` cycle of the clearing write counts 1
       where the RTL gives 0, and equivalence fails on the register's
       clock. Sixteen new count flops also need two leaf buffers under the
       fanout limit of 8.
     - Each new flop goes on its own clock's tree: the strobes on the
       register clock's leaves, the count flops on ``clk`` leaves. The ECO
       adds three leaves of at most 8 sinks, cloned from a sibling on a
       parent with room.
     - sign-off equivalence of the ECO's top with the re-synthesized
       patched RTL; ``make eco-clock-report`` (each new leaf's sinks
       within 0.1 ns of its siblings' at slow and fast); ``make unit-eco``
   * - E3
     - minor
     - With ``rst_n`` low a clearing write is answered OKAY although the
       counters are held in reset. Release 1.1 has the same gap for
       ``LANE_ERRORS[k]`` writes.
     - Counter writes and ``LANE_ERRORS[k]`` writes are answered SLVERR
       while ``STATUS.CORE_RESET`` is set and change nothing, as a
       ``COMMAND`` write is.
     - the ``counters`` run (each write in a reset with ``rst_n`` alone,
       then once a cycle after it ends); ``make unit-eco`` (the first cycle
       after ``CORE_RESET`` clears), seen to fail with
       ``counters_okay_in_core_reset``, ``load_in_core_reset`` and
       ``lane_clear_in_core_reset``

Release 1.3 entries
-------------------

The plan for release 1.3 (spare cells in the signed-off layouts of both
levels, for the metal-only fix of release 1.4) gave three findings, which
were folded into the plan. Their numbers are those of this review, apart
from the second review's S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Spare flops break three of the project's own checks that run again
       on the spare layouts. The scan chain trace counts every scan flop of
       the level and fails with more scan flops in the netlist than on
       chains. The floorplan check fails "scan_en reaches every scan flop"
       and "every scan flop is on exactly one chain". Flat timing fails on
       the spare flops' clock pins, which are tied low and so have no
       clock.
     - The scan chain trace (``tests/scan/trace_chains.py``, run by the
       scan shift simulation), the floorplan check and flat timing each
       leave out the ``spare_`` cells by leaf name (``spare_<cluster>_<cell>``,
       cluster id required) and count them apart in their reports. Each
       still fails on an unchained or unclocked flop that is not a spare,
       and the trace and the floorplan check fail on a spare flop found on
       a chain. The slice's clock report counted registers the same way
       (its insertion read -inf on the spare flops' tied clocks), so it
       leaves them out by name too and now fails on any other register
       clock pin without an arrival, which it used to skip.
     - ``make spare-s1-test`` (``spare-scan-test``, ``spare-floorplan-test``,
       ``spare-flat-test`` and ``spare-clock-test``), which adds a flop on no chain or with no
       clock and passes only if each check refuses it under a plain name
       (and the trace under ``u_sad.spare_word``) and leaves it out under a
       spare name; the scan shift simulation, floorplan check and flat
       timing on the spare top in ``make signoff``'s own checks
   * - S2
     - serious
     - Release 1.4's RTL patch, added to the patches that ``make`` applies
       to release 1.2's copy, changes the RTL that release 1.2 and release
       1.3's top are synthesized and proved from. Release 1.2 is then no
       longer rebuilt, and equivalence of the spare top, whose ``w_data``
       flops still have their reset, fails on 32 registers.
     - Release 1.2's patch list (``eco/01`` to ``05``) and its copy
       (``build/eco``) stay exactly as they are. The spare top is proved
       against release 1.2's patched RTL and the spare slice against the
       slice RTL. ``make signoff`` compares the ``final.v`` MD5 sums of
       releases 1.1 and 1.2 with their records (``runs/released_md5.tsv``).
       The fix is completed by release 1.4, which has a patch list and a
       copy of its own.
     - sign-off equivalence of ``hsr_top_spares`` (design
       ``build/eco/design.json``, synthesis ``build/hsr_top_eco/synth.v``)
       and of ``hsr_slice_spares``; ``make released-md5`` in ``make
       signoff``, and ``make released-md5-test``, which must fail on a
       changed record. Release 1.4's run of commit ``44e8149``
       (``runs/release_1_4_signoff.rst``) completes the row: its patch list
       is release 1.2's five and ``eco/release_1_4/06_w_data_reset.patch``,
       applied to a copy of its own (``build/eco_1_4``) that only
       ``hsr_top_metal`` reads. In that run releases 1.1 to 1.3 rebuilt
       with all five ``final.v`` MD5 sums as recorded, ``hsr_top_spares``
       again signed off against release 1.2's copy, and ``hsr_top_metal``
       signed off with equivalence against the synthesis of release 1.4's
       copy (``build/hsr_top_metal/synth.v``)
   * - S3
     - medium
     - In the slice, about a quarter of the logic stands in the strip east
       of the memories, between the lane bands. With clusters in the front
       end and the two bands only, a cell there (an inverter 223 um below
       lane A's band and 227 um above lane B's) is about 320 um from the
       nearest cluster, against the 250 um rule, and a budget of 1% to 2%
       of the cells cannot meet the rule.
     - The east strip is a cluster region of its own, cut at the bands into
       ``east_south``, ``east_middle``, ``east_north`` and ``east_delay``,
       which hold 8 of the slice's 22 clusters. The count follows from the
       rule.
     - the distance item of the floorplan check at each level (173.1 um at
       the slice against 250 um in the working build's spare stage runs of
       release 1.3), with ``make spare-distance-test``

Release 1.5 entries
-------------------

The plan for release 1.5 (clock gates on the slices' divider stages, row-queue
entries and result registers, in a drop-in slice under release 1.4's top)
gave five findings, V1 to V5, which were folded into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - serious
     - The slice floorplan sizes the outline from the cell area, with band
       heights rounded to rows. Gating removes the row-queue entries' hold
       muxes, the bands lose rows, and the die, the pins and the abstract
       all change under release 1.4's frozen top.
     - Release 1.1's band heights are fixed inputs of release 1.5's
       floorplan (``flow/slice/floorplan_power.tcl``), which gives release
       1.1's die, core, rows and memory places, and the pins are fixed
       where release 1.3's slice has them. The placed utilization is
       reported against the fixed rows.
     - ``make power-lef``: the abstract's geometry byte-equal to release
       1.3's, with the pins' antenna figures listed where they differ (not
       byte-equal, an open point); ``[frozen]`` ports, pins, pin order and
       outline of ``hsr_slice_power`` (4 of 4 in its first record run);
       ``make power-check-floorplan-slice``
   * - V2
     - serious
     - The frozen top counts its shift-mode port budgets from the mean
       ``clk`` arrival of all registers, most of them in the slices. A slice
       tree 0.1 ns later moves that reference by about 0.06 ns and takes the
       top's +0.062 ns of flat shift hold at fast to zero.
     - The slice's mean register arrival at slow and fast, both modes,
       stays within 0.02 ns of release 1.3's and the port registers' within
       0.1 ns, checked after the tree and before routing. A trial that also
       gated the delay unit's and the accumulate's last stage's groups
       failed this by +0.107 to +0.323 ns, so those groups stay ungated.
     - ``make clock-compare-power``, which routing waits for
       (-0.005/+0.004 ns, ports -0.012/-0.028 ns); flat timing of
       ``hsr_top_power`` in both modes at both corners in ``make
       power-signoff-scripts``
   * - V3
     - medium
     - The idle-power script expects exactly 12 clock gates, and its default
       ceiling of 159.55 mW passes a full load of 150 mW, so the 141.1 mW
       target fails no check.
     - The gate count and the full-load ceiling are settings of each
       release: 12 and 159.55 mW up to release 1.4, 116 and 141.1 mW for
       release 1.5.
     - the idle-power judge of ``make power-signoff-scripts`` on the routed
       top with the new slices; ``make idle-power-judge-test``, which fails
       on 11 and 13 gates, a netlist with a gate removed and a full load
       above the ceiling
   * - V4
     - medium
     - One stage gate with its test input tied low stops that stage in
       shift and breaks the chain, while shift timing, equivalence (scan
       enable at 0) and the testbench all pass.
     - Every new gate takes ``scan_en``. The scan shift simulation, the
       slice floorplan check and the slice clock report run again on
       release 1.5.
     - ``make scan-sim`` on the release 1.5 top with its slices, in ``make
       power-signoff-scripts``; the dividers' bench checks that
       ``scan_en`` opens every stage's gate
   * - V5
     - low
     - The top takes slice 0's ``result_row`` for all eight lanes whenever
       any lane is valid. Gating divider A's stages by lane A's valid alone
       leaves that row stale when only another lane is valid.
     - One gate a stage, shared by both dividers and opened by either
       lane's valid. Divider A's row bit stays on the slice's gated clock.
       The interface description states where the top reads each result
       field.
     - ``make power-lockstep``, release 1.5's slices beside release 1.4's
       in the testbench's workload and malformed runs, and ``make
       power-lockstep-test``, which fails on the row bit gated

Meeting cases with runs of their own
------------------------------------

The interface description gives the outcome wherever requests meet in the
core. Three of those cases had their outcome from the RTL alone until the
release 1.1 sign-off, which added two runs for them. The mutation test's
survivor in the sequencer's wait for the last slice results (the flush's
step 5) is caught by ``flush_edge``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Outcome checked
     - Covered by
   * - A frame that starts in the last cycles of a flush, while the core
       still waits for slice results
     - The frame is skipped whole, and the next frame starts a new scan
     - ``flush_edge``
   * - ``CTRL.ENABLE`` cleared while a flush runs
     - The flush is abandoned: packets out are a prefix of the drain's,
       ``FLUSH_DONE`` is not set, and ``FRAME_STORED`` and ``BANKS_VALID``
       are clear
     - ``flush_edge``
   * - ``m_axis_tready`` low at a scan end
     - ``SCAN_END`` and ``FLUSH_DONE`` are set while the FIFO waits, and
       delivered packets plus ``DROP_COUNT`` equal the model's packets
     - ``scan_end_stall``

FLUSH by command in mid-frame, an IRQ event and its clearing write in one
cycle, a write and a read of one column-table entry in one cycle, and a reset
between the two beats of a packet still have no testbench run. The
testbench's operations can't place a FLUSH write inside a frame or time a
write or reset to a given cycle of the design, and the testbench is locked.
Each of them has a unit bench run in ``make unit``, at the ports of the
register block (the IRQ event and the table accesses) or of the core (FLUSH
in mid-frame and the reset between beats), each seen to fail with a fault
of its own (``tests/unit/README.rst``).
