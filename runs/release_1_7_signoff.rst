Release 1.7 sign-off
====================

Release 1.7 changes two units of the top's RTL and lays the top out again
around release 1.5's slices (specification, "Release 1.7"; floorplan,
"Release 1.7 top"). This record gives the run of commit ``04a8d4a`` from a
fresh clone under the same parent folder as the project's checkout, so that
the lock check had the locked copy beside it, with ``build/`` linked to an
empty folder, and the runs on the same build that followed it.

.. code-block:: shell

   make signoff     # release 1.7's layouts, the rebuilt netlists' MD5s, both levels, own checks
   make handoff     # hand-off views, the top's from release 1.7

Verdicts
--------

``make signoff`` took 7,303 s (00:25 to 02:27 by the machine's clock) and
exited 2. It rebuilt the slices of releases 1.1, 1.3 and 1.5 and the top of
release 1.7, and all four ``final.v`` equal their records.

.. code-block:: text

   released-md5: 4 netlists equal their records
   SIGNOFF PASS hsr_slice_power: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF OPEN hsr_top_mend (not signed off): 31 passed; open: gatesim; not applicable: frozen, record
   eco-checks: flat-timing passed in 34 s
   signoff: FAILED: fix-checks-slice mend-checks-early

=====================  ==============================================================
Level                  Record run (``make signoff`` of ``04a8d4a``)
=====================  ==============================================================
``hsr_slice_power``    SIGNOFF PASS, 31 checks passed, mutants 26 of 30
``hsr_top_mend``       SIGNOFF OPEN, 31 checks passed, open: gatesim (22 of 24 runs);
                       mutants 26 of 30
=====================  ==============================================================

- ``hsr_slice_power:mutants``. The draw caught 26 of 30 in this run, where
  release 1.6's record run of the same slice caught 25. The sign-off noted
  that nothing failed under the slice's ``tool:`` row. The row stays,
  because the verdict still varies on the same inputs, and now names this
  run.
- ``hsr_top_mend:mutants``. 26 of 30 with the locked testbench, the backlog
  bench and the core reset bench, which catches the pixel reset
  synchronizer held released.
- ``hsr_top_mend:gatesim``. The ``counters`` run fails from its third random
  start on both netlists, as below, and ``tb/pending`` lists it.

The failed group is ``mend-checks-early`` (``fix-checks-slice`` ran in the
same group and passed: 56 floorplan checks, the clock report, the
abstract's geometry, the dividers' bench, the port bench, the lockstep and
the strict antenna deck with 0 markers). Its idle-power check stopped
before it judged anything:

.. code-block:: text

   Error: idle_power.tcl, 36 power: 5 slice instances, expected 4

The tree stage's new balance buffer is named ``u_slice0_clock_balance1``,
and the script took every instance named ``u_slice*`` as a slice. The
idle-power judge's bad-input test then had no run to read. Every other
check of the group passed: the clock report (slice pins within 0.031 ns),
the four-state checks of the RTL and of the routed netlists, scan shift,
lane checks, active lead on the routed netlists, bus pipeline, equivalence,
the floorplan check with its listed utilization miss, the strict antenna
deck (0 markers), ``make mend-unit`` and ``make mend-unit-test``.

Own checks on the same build
----------------------------

Commit ``afba360`` counts the slices by their cell. The idle-power check
and the judge's bad-input test then ran from a second clone at that commit
on the record run's build:

.. code-block:: text

   power: full-load standard-cell power 131.41 mW, within the ceiling of 141.10 mW
   IDLE POWER PASS idle 8.06% of full-load standard-cell power at typ_1p20V_25C (limit 10%, the specification's 15%)
   IDLE POWER REPORTED at slow_1p08V_125C: idle 7.99% of full-load standard-cell power
   eco-checks: every check passed
   power_judge_test: the release settings passed, every bad input was rejected

Layouts before the record
-------------------------

Three layouts of the release 1.7 top were made on the working build, each
judged with the sign-off's timing checks or CI's own checks before the
next:

=================================  ===========  ===========  ==============================
Layout                             Setup (ns)   Hold (ns)    Outcome
                                   (sign-off)   (sign-off)
=================================  ===========  ===========  ==============================
release 1.6's stages as they were  ---          ---          electrical: ``s_axil_wready``
                                                             meets logic with no buffer
output driven by logic buffered    +0.690       +0.046       CI: slice clock pins 0.102 ns
                                                             apart (limit 0.05 ns)
slice clock pins balanced (kept)   +0.717       +0.044       passed both
=================================  ===========  ===========  ==============================

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_wready
   clock: FAIL, slice clock pins 0.102 ns apart

The first layout's whole sign-off run also gave the top's mutant draw as 25
of 30 with the locked testbench and the backlog bench. The core reset bench
(``tests/chip_reset``) then caught the fifth survivor, and ``signoff run
--only mutants`` gave 26 of 30, so the row left ``tb/pending``.

Since release 1.6, ``s_axil_wready`` is a gate of the write channel's take
flags, and release 1.6's hold stage had put a delay cell and a buffer on the
pin by chance. The route stage now buffers an output that logic drives
alone (``PORT_BUFFER_LOGIC``). The tree builder drove ``u_slice0/clk`` from
a branch of its own (``clkbuf_3_0__f_clk``), 0.12 ns before the other three
pins. One ``buf_4`` ahead of it added 0.146 ns extracted and left the pins
0.067 ns apart, so the tree stage now chooses the balance buffer's size for
the least spread (``SLICE_PIN_BALANCE``). It took a ``buf_8``, and the
extracted clock report gave the pins within 0.031 ns at slow and 0.027 ns
at fast.

The gate-level miss
-------------------

The locked testbench's ``counters`` run fails from its third random start
(``+verilator+rand+reset+2 +verilator+seed+3``) on both netlists, as in
release 1.6. The RTL fails in the same way with the same start, so the
netlists are not at fault. A copy of the bench with two extra prints (not
kept) gave each write's strobe and event in ``cfg_clk`` cycles:

=========  ======  =====  ======================================
Job cycle  Strobe  Event  Event less 2, less strobe
=========  ======  =====  ======================================
1031       10965   10969  2
1032       11803   11807  2
1033       12643   12646  1
1034       13477   13480  1
1035       14312   14313  -1
1036       15148   15149  -1
1037       15984   15985  -1
1038       16821   16821  -2
=========  ======  =====  ======================================

Each write sits in a job of its own. The bench finds the job cycle by
polling in 10 ns steps from a phase that drifts from job to job and then
waits for a ``cfg_clk`` drive point, and the event moves by a ``cfg_clk``
cycle between jobs with the pixel clock's phase. Counted from the moment
the bench saw the job cycle, the strobe of job cycle 1035 lands about one
cycle later than the trend and its event one cycle earlier, so the offset
steps from 1 to -1 and no write meets the event. ``tb/pending`` keeps the
row with this cause, and the register block's unit bench checks the
design's answer to a write that meets the event.

Figures
-------

=======================================  =====================  =====================
Figure                                   Release 1.6            Release 1.7 (record)
=======================================  =====================  =====================
Top cells at synthesis (sign-off)        52,611                 52,585
Top placed utilization, placed / final   64.6% / 75.9%          64.7% / 75.7%
Top setup / hold (sign-off)              +0.277 / +0.004 ns     +0.717 / +0.044 ns
Flat setup / hold, func                  +0.277 / +0.004 ns     +0.579 / +0.044 ns
Flat hold, shift at fast                 +0.004 ns              +0.044 ns
Top power (sign-off's own run)           164.64 mW              166.10 mW
Static IR drop, top                      0.513%                 0.507%
``pix_clk`` insertion, slow              0.745 ns               0.872 ns
Slice clock pins, slow                   0.541 to 0.561 ns      0.597 to 0.628 ns
Testbench coverage, top                  98.739% / 97.011%      98.739% / 97.011%
Mutants, top (all / control)             25 of 30 / 16 of 20    26 of 30 / 16 of 20
Mutants, slice                           25 of 30               26 of 30
Full-load standard-cell power            129.57 mW              131.41 mW
Idle power                               7.84%                  8.06%
Strict antenna deck, slice / top         0 / 0 markers          0 / 0 markers
=======================================  =====================  =====================

Release 1.7's top ``final.v`` is ``57be96cf...`` in the record run and in
the working build. The slice is release 1.5's netlist (``a96e4987...``).

Hand-off and CI
---------------

``make handoff`` ran from the second clone at ``afba360`` on the record
run's build. Its sources were newer than the build, so it laid the slices
and the top out again first, with the same ``final.v`` (``57be96cf...``),
and took 392 s in all. It read back 29 views, the slice's from
``hsr_slice_power`` and the top's from ``hsr_top_mend``:

.. code-block:: text

   readback: PASS, 29 views read back, summary in build/handoff_work/readback/summary.csv

The CI run of commit ``afba360`` on a clean clone with an empty HOME
passed in 2,597 s, partly beside the hand-off's layouts. An earlier CI run,
of ``91e80d4``, failed on the clock report (slice clock pins 0.102 ns
apart), which led to the tree stage's slice pin balance.

Not run
-------

- ``make release``, because the top carries an open item, which the
  release bars fail by rule.
- The whole of ``make signoff`` again at ``afba360``, where the idle-power
  check counts the slices by their cell. That check and the judge's test
  ran on the record run's build instead.
- The chain order that would cut the hold cells on the pixel buffer's scan
  inputs (floorplan, "Release 1.7 top").
