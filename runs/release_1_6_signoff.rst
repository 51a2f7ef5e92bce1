Release 1.6 sign-off
====================

Release 1.6 mends six faults of the top's RTL and lays the top out again
around release 1.5's slices (specification, "Release 1.6"; floorplan,
"Release 1.6 top"). This record gives the run of commit ``3c2738b`` from a
fresh clone under the same parent folder as the project's checkout, so that
the lock check had the locked copy beside it, with ``build/`` linked to an
empty folder, and the runs on the same build that followed it. It also
gives the layout trials that set the route stage's last repair round.

.. code-block:: shell

   make signoff     # release 1.6's layouts, the rebuilt slices' MD5s, both levels, own checks
   make handoff     # hand-off views, the top's from release 1.6

Verdicts
--------

``make signoff`` took 6,788 s (17:58 to 19:51 by the machine's clock) and
exited 2. It rebuilt the slices of releases 1.1, 1.3 and 1.5 and the top of
release 1.6, and the three slices' ``final.v`` equal their records.

.. code-block:: text

   released-md5: 3 netlists equal their records
   SIGNOFF OPEN hsr_slice_power (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, record
   SIGNOFF FAIL hsr_top_fix (not signed off): 29 passed; failed: gatesim; open: mutants, levels; not applicable: frozen, record
   eco-checks: flat-timing passed in 32 s
   signoff: FAILED: hsr_top_fix fix-checks-slice fix-checks-early

=====================  ==============================================================
Level                  Record run (``make signoff`` of ``3c2738b``)
=====================  ==============================================================
``hsr_slice_power``    SIGNOFF OPEN, 30 checks passed, open: mutants (25 of 30)
``hsr_top_fix``        SIGNOFF FAIL on gatesim (22 of 24 runs), open: mutants (25 of
                       30) and levels (the slice is open), 29 checks passed
=====================  ==============================================================

- ``hsr_slice_power:mutants``. The draw caught 25 of 30. In other runs on
  the same inputs the sign-off's analysis set survivor ``in_col_x`` (left
  out of the reset) aside and redrew it, and the draw passed at 26 (one CI
  run, one working-build run). ``tb/pending`` now holds the slice's row as a
  ``tool:`` row with both figures, and CI runs the slice's checks without
  its mutants.
- ``hsr_top_fix:mutants``. 25 of 30 with the locked testbench and the
  backlog bench, in this run and in every trial, listed in ``tb/pending``.
- ``hsr_top_fix:gatesim``. The locked testbench's ``counters`` run fails
  from its third random start on the synthesized and the final netlist:

  .. code-block:: text

     FRAME_COUNT written at job cycle 1034, event 1 cfg_clk cycles after the strobe, reads 0x00000000
     FRAME_COUNT written at job cycle 1035, event -1 cfg_clk cycles after the strobe, reads 0xffffffff
     FRAME_COUNT timed writes: 4 events before the strobe, 0 in it, 4 after
     ERROR no FRAME_COUNT write met its event

  The jump of two ``cfg_clk`` cycles between two writes 10 ns apart was not
  traced. The row was added to ``tb/pending`` after this run, with that
  statement.

The own checks that read only the layout flow's files did not run in the
record run: the check scheduler refuses a check that needs more threads
than it has, and ``make fix-checks-early`` gave it 6 where equivalence needs
8. The idle-power judge's test then had no run to read. The slice's checks
of release 1.5, which ran in the same group, passed (56 floorplan checks,
the clock report, the abstract's geometry, the dividers' bench, the port
bench, the lockstep, the strict antenna deck with 0 markers). Flat timing
passed after the top's run.

Own checks on the same build
----------------------------

``make fix-checks-early`` then ran at commit ``4d3080c`` (eight threads)
from a second clone on the record run's build folder:

.. code-block:: text

   eco-checks: phy-rails passed in 2 s
   eco-checks: xcheck passed in 2 s
   eco-checks: clock-report passed in 20 s
   eco-checks: xcheck-routed passed in 7 s
   eco-checks: scan-sim passed in 21 s
   eco-checks: lane-checks passed in 9 s
   eco-checks: bus-exact passed in 23 s
   eco-checks: active-lead-routed passed in 1732 s
   eco-checks: equivalence passed in 76 s
   eco-checks: idle-power FAILED (exit 2) in 1480 s
   FAIL: placed utilization 75.9% is at most 75%
   fix-floorplan-final: FAIL, listed in tb/pending
   antenna: 31 rules, 0 markers in build/antenna_top/antenna.lyrdb
   fix-unit: every bench passed on the release 1.6 sources
   fix-unit-test: every case failed on release 1.5's sources
   xcheck-wdata: routed hsr_top passed in 815 ms

The idle-power judge found one gate open in the idle window:
``u_pixel_buffer.g_entry[9].u_gate``, whose enable is the write pointer
matching its entry and stays high while the pointer rests there. Its clock
input, below ``u_buffer_gate``, made no edge, and neither did its gated
clock. The judge now takes a gate whose own clock input stays still as
shut (commit ``467e117``), and the check ran again on the same build:

.. code-block:: text

   power: full-load standard-cell power 129.57 mW, within the ceiling of 141.10 mW
   IDLE POWER PASS idle 7.84% of full-load standard-cell power at typ_1p20V_25C (limit 10%, the specification's 15%)
   IDLE POWER REPORTED at slow_1p08V_125C: idle 7.77% of full-load standard-cell power

Full-load standard-cell power rose from release 1.5's 117.60 mW to 129.57
mW, within the 141.1 mW ceiling, and idle power from 8.88% to 7.84% of it.
The windows come from release 1.6's own RTL run, whose idle stretch starts
8.5 us later than the repository's RTL run, because each column-table
access takes two ``cfg_clk`` cycles more. The judge's bad-input test then
passed on the same build at commit ``93c6840``, once it counted a gate below a
stopped gate as shut as the judge does: it rejected a gate count above and
below 181, a netlist with a gate removed, a full load over 141.1 mW and a
missing ceiling.

Timing closure trials
---------------------

The first layout of release 1.6, with release 1.1's route stage as it was,
passed the stage's own extracted timing (+0.298 ns setup, +0.148 ns hold)
and failed sign-off's. The trials ran on the working build with sign-off's
``parasitics`` and ``slack`` checks alone:

==============================================  ===========  ============  ========
Route stage's last round                        Setup (ns)   Hold (ns)     Placed
                                                (sign-off)   (sign-off)
==============================================  ===========  ============  ========
none (release 1.1's stage)                      -0.380       -0.033        73.4%
+-5% derates, setup margin 0.8 ns               -0.354       -0.033
derates, setup margin 1.3 ns                    -0.323       -0.017
derates, loads over 0.25 pF, margin 1.3 ns      +0.000 met   -0.023
the same with two delay cells (kept)            +0.277       +0.004        75.9%
the same with a setup margin of 0.5 ns          -0.086       +0.009        75.3%
==============================================  ===========  ============  ========

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.38049 ns (at least 0), u_pixel_buffer.count[1]$_DFF_PP0_/Q to u_framer.held_data[0]$_DFFE_PP0P_/D
   fail setup/func/slow_1p08V_125C: -0.35406 ns (at least 0), u_framer.arr_valid$_DFFE_PP0P_/Q to u_core.u_sequencer.broadcast_gate_enable$_DFF_PP0_/D
   fail hold/func/fast_1p32V_m40C: -0.032792 ns (at least 0), u_pixel_buffer.g_entry[8].word[18]$_DFF_P_/Q to u_pixel_buffer.g_entry[12].word[18]$_DFF_P_/SCD

Both setup paths cross the north band on nets of 300 to 600 fF driven by
``buf_2`` cells. The stage's own timing read the same loads but much less
delay at the far pins: ``_038733_`` (``a22oi_1``) took 1.010 ns there and
1.968 ns at sign-off. Repairing every net over 0.25 pF (279 nets) removed
the setup misses. The hold misses are scan inputs of one buffer entry fed
from another entry's gate, with 0.36 ns of skew between the two branches.
A 0.2 ns hold margin under derates took 13,205 hold buffers and left no
free site for the spares, and a delay cell on every scan input fed across
entries below 0.2 ns took 2,896 cells and failed the same way, so the last
two misses got a delay cell each by name. The kept round costs 2.5 points
of utilization, which the floorplan check's 75% does not allow
(``tb/pending``, ``fix-floorplan-final``).

Figures
-------

=======================================  =====================  =====================
Figure                                   Release 1.5            Release 1.6 (record)
=======================================  =====================  =====================
Top cells at synthesis (sign-off)        39,752                 52,611
Top scan flops                           10,204                 16,753
Top placed utilization, placed / final   41.7% / ---            64.6% / 75.9%
Top setup / hold (sign-off)              +0.201 / +0.052 ns     +0.277 / +0.004 ns
Flat setup / hold, func                  +0.200 / +0.066 ns     +0.277 / +0.004 ns
Flat hold, shift at fast                 +0.033 ns              +0.004 ns
Top power (sign-off's own run)           154.39 mW              164.64 mW
Static IR drop, top                      0.586%                 0.513%
PHY rails ``VDDRX`` / ``VSSRX``          1.42 / 6.73 mV         1.42 / 6.73 mV
``pix_clk`` insertion, slow              1.161 ns               0.745 ns
Testbench coverage, top                  98.691% / 96.77%       98.739% / 97.011%
Mutants, top (all / control)             25 of 30 / 17 of 20    25 of 30 / 16 of 20
Slice setup / hold (sign-off)            +0.579 / +0.087 ns     +0.579 / +0.087 ns
Strict antenna deck, slice / top         0 / 0 markers          0 / 0 markers
=======================================  =====================  =====================

Release 1.5's top figures are its record run's, on release 1.4's top. The
slice is the same netlist in both releases (``a96e4987...``). Release 1.6's
top ``final.v`` is ``5be2a971...`` in the record run and in the working
build.

Hand-off and CI
---------------

``make handoff`` took 87 s and read back 29 views, the slice's from
``hsr_slice_power`` and the top's from ``hsr_top_fix``:

.. code-block:: text

   readback: PASS, 29 views read back, summary in build/handoff_work/readback/summary.csv

The CI run of commit ``a5ec8b4`` on a clean clone with an empty HOME passed
in 1,958 s, beside the record run's last hour, and that of commit
``467e117``, which adds release 1.6's top to the checked MD5 sums, in
2,090 s. The later commits change records, documents, a README and the
idle-power judge's bad-input test, which CI does not run.

Not run
-------

- ``make release``, because both levels carry open items, which the
  release bars fail by rule.
- The whole of ``make signoff`` again with the final ``tb/pending`` and
  the final checks. The judge's new rule for a gate below a stopped gate
  was not fed a gate with its enable high and a running clock input.
- The gate-level ``counters`` miss was not traced to its cause.
