Release 1.5 sign-off
====================

Release 1.5 puts the slices' divider stages, row-queue entries and result
value and tag registers on clock gates of their own, in a slice laid out
again on release 1.1's floorplan under release 1.4's unchanged top
(specification, "Release 1.5"; the analysis and the measured saving are in
``runs/slice_power.rst``). This record gives the run of commit ``dbb0ca8``
from a fresh clone under the same parent folder as the project's checkout,
so that the lock check had the locked copy beside it, with ``build/``
linked to an empty folder:

.. code-block:: shell

   make signoff     # releases 1.1 to 1.5 rebuilt, MD5s checked, the two levels of 1.5, own checks
   make release     # the release bars on the same build
   make handoff     # hand-off views, the slice's from release 1.5

Verdicts
--------

=====================  ===============================  ===============================
Level                  Record run (``make signoff``)    Release run (``make release``)
=====================  ===============================  ===============================
``hsr_slice_power``    SIGNOFF PASS, 31 checks          SIGNOFF FAIL on mutants,
                                                        31 other checks passed
``hsr_top_power``      SIGNOFF OPEN, 30 checks passed,  stopped (its open items fail
                       open: mutants, frozen, goals     the release bars by rule)
=====================  ===============================  ===============================

.. code-block:: text

   released-md5: 8 netlists equal their records
   SIGNOFF PASS hsr_slice_power: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF OPEN hsr_top_power (not signed off): 30 passed; open: mutants, frozen, goals; not applicable: record
   PASS  levels       (hsr_slice: build/signoff/hsr_slice_power/report.json says PASS)
   PASS  drc          3 of 3 items passed, 3419 s
   power-signoff-scripts: every check passed
   signoff: every own check passed; OPEN, with pending items, at: hsr_top_power

``make signoff`` took 7,063 s (05:22 to 07:20 by the machine's clock) and
exited 0. It rebuilt releases 1.1 to 1.4 and release 1.5's layouts, and
every released ``final.v`` equals its record in ``runs/released_md5.tsv``,
release 1.5's two among them: the slice's ``a96e4987...`` came out as in
the working build, and the top's is release 1.4's ``b5f317d6...``.

Open items
----------

``tb/pending`` narrows the locked testbench's row, which lets any item stand
while the testbench is locked, to these:

- ``hsr_top_power:mutants:all``. The draw over release 1.5's RTL reaches
  the slices' stage gates. Survivor 20 sticks lane A's load at 0 in stage
  10's enable, and because both lanes always carry a word together in the
  chip, the gate opens in the same cycles: 25 of 30 caught against 26. The
  other four survivors are release 1.4's (4, 9, 22 and 31, numbered 4, 10,
  24 and 32 here). The dividers' bench fails on the same kind of change
  (``make power-divider-test``, ``stage_gate_open``).
- ``hsr_top_power:frozen`` and its goals on cells and nets, as ``tool:``
  rows. The check stops with "frozen.start is the final layout itself":
  release 1.5's top is release 1.4's final DEF by design, so start and
  final are the same layout. ``make top-power-frozen`` stands in and passed:
  the DEF and ``final.v`` byte-equal to release 1.4's and, by name, 0 cells
  added, removed or moved and 0 nets routed again. It fails on release
  1.3's top (``make top-power-frozen-test``).

The slice's mutant bar passes at sign-off with the port bench
``tests/slice_power/tb_slice_ports.sv`` as an extra bench (26 of 30, 17 of
20 in control). The release bars count the chip testbench alone.

Figures
-------

=======================================  =====================  =====================
Figure                                   Release 1.3/1.4        Release 1.5 (record)
=======================================  =====================  =====================
Slice setup / hold (sign-off)            +0.342 / +0.082 ns     +0.579 / +0.087 ns
Top setup / hold (sign-off)              +0.201 / +0.093 ns     +0.201 / +0.052 ns
Flat setup, func slow                    +0.200 ns              +0.200 ns
Flat hold, func fast / shift fast        +0.082 / +0.062 ns     +0.066 / +0.033 ns
Slice cells (sign-off's synthesis)       13,163                 12,275
Slice cell area                          381,110 um2            377,900 um2
Static IR drop, slice / top              0.069% / 0.596%        0.090% / 0.586%
PHY rails ``VDDRX`` / ``VSSRX``          1.42 / 6.73 mV         1.42 / 6.73 mV
Full-load standard-cell power            156.79 mW              117.60 mW (141.1)
Idle power                               6.66%                  8.88% (10%)
Slice power (sign-off's own run)         33.764 mW              23.394 mW (28.4)
Testbench coverage, slice                100% / 100%            100% / 100%
Testbench coverage, top                  98.686% / 96.719%      98.691% / 96.77%
Mutants, slice (all / control)           27 of 30 / 20 of 20    26 of 30 / 17 of 20
Mutants, top (all / control)             26 of 30 / 17 of 20    25 of 30 / 17 of 20
Strict antenna deck, slice / top GDS     0 / 0 markers          0 / 0 markers
=======================================  =====================  =====================

The top's sign-off hold fell from +0.093 ns to +0.052 ns at the fast
corner, on ``u_slice1/result_tag[30]`` into the bus pipeline's return
register. The slice's result registers now hang on a gate of their own, and
the slice's port registers reach their clock 0.028 ns earlier at the fast
corner than release 1.3's at the tree; the path was not traced further. The
flat shift hold at fast fell from +0.062 ns to +0.033 ns in the top's own
group. Both stay positive, which is what design review V2 asked flat timing
to decide.

The release 1.5 own checks (``make power-signoff-scripts``) passed: the
slice floorplan check (56 checks), the routed slice clock report (register
mean 1.747 ns against release 1.3's 1.758 ns at slow, memory lead 0.615 to
0.728 ns), the abstract's geometry byte-equal to release 1.3's (antenna
figures differ on 179 of 181 pins), the top's netlist and layout equal to
release 1.4's, the dividers' bench, the port bench and the lockstep, the
strict antenna deck on both GDS, and release 1.2's checks on the top with
the new slices (idle power, routed active lead, flat timing in both modes
at both corners, PHY rails, the top clock report, both four-state checks,
the scan shift through 8 chains, the floorplan check with the spare
distance of 215.9 um, the lane checks, the bus pipeline and equivalence).
The idle-power judge's bad-input test on this measurement rejected a gate
count above and below 116, a netlist with a gate removed, a full load 1%
over 141.1 mW and a missing ceiling.

The slice's tree was held to release 1.3's before routing (``make
clock-compare-power``, at the tree with estimated wires):

=====================  ==========  ==========  ==========
Mean arrival           Release     Release     Shift
                       1.3 (ns)    1.5 (ns)    (ns)
=====================  ==========  ==========  ==========
registers, slow        1.973       1.968       -0.005
registers, fast        0.982       0.986       +0.004
port registers, slow   1.933       1.921       -0.012
port registers, fast   0.932       0.904       -0.028
=====================  ==========  ==========  ==========

Both modes gave the same figures.

Release and hand-off
--------------------

``make release`` failed after 406 s on ``hsr_slice_power``'s mutant bar,
which the release bars hold to the chip testbench alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 355 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL hsr_slice_power (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

Every other release bar of the slice passed, the record check among them,
which held the run to the slice's rows in ``runs/signoff.csv``. The
release loop stops at its first failing level. The top's release bars were
started on their own and stopped after 216 s, because the three open items
of its sign-off fail them by rule. Release 1.5 therefore can't be released
while the testbench is locked: the chip testbench has no run with
``frame_clear`` outside a step or ``frame_init`` changing inside a pass,
which the port bench gives the slice.

``make handoff`` took 47 s and read back 29 views, the slice's from
``hsr_slice_power`` and the top's from ``hsr_top_power``:

.. code-block:: text

   readback: PASS, 29 views read back, summary in build/handoff_work/readback/summary.csv

CI
--

The CI run of commit ``6d8e548`` on a clean clone with an empty HOME passed
in 2,138 s, beside this record run, and that of commit ``939e6ca``, with the
dividers' bench's two later faults, in 1,899 s. It adds release 1.5's slice through
detailed routing and the spare stage, its early sign-off checks, the
abstract against release 1.3's, the tree's register means, the dividers'
bench, the port bench and the lockstep with their faults, and the top's
frozen stand-in. The commits after ``dbb0ca8`` change tests, records and
documents only.

Not run
-------

- The top's release bars, because its open items fail them by rule.
- The lockstep runs only the workload and malformed runs in CI and the own
  checks. All twelve runs of the testbench passed it once in the working
  build.
- The slice's Liberty views are not compared with release 1.3's beyond the
  top's sign-off and flat timing.
