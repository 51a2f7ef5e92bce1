Whole sign-off runs of the top
==============================

Three whole runs of the sign-off command were made on the routed top, after
the slice's own whole run had passed again on the same slice GDS and RTL
(``signoff run signoff/hsr_slice.toml``, SIGNOFF PASS, 29 checks, DRC 525 s).
The top layout comes from commit 698598a onwards, in which each top chain
enters its slice first, so that the slice scan inputs keep the RTL's wiring.

Run 1, before the ECO
---------------------

The first run (``signoff run signoff/hsr_top.toml``, about an hour, most of it
the kit's DRC deck on one thread) passed every check on its merits, but its
verdict was SIGNOFF FAIL, because the pending list still held rows for
``rtl``, ``drc``, ``lvs`` and ``levels``, under which nothing failed any
more:

::

   FAIL  rtl          6 of 7 items passed, 236 s
           fail pending/*: nothing fails under the pending row hsr_top:rtl: remove the row
   FAIL  lvs          11 of 12 items passed, 627 s
   FAIL  drc          3 of 4 items passed, 3138 s
   FAIL  levels       1 of 2 items passed, 0 s
   OPEN  record       runs/signoff.csv has no row for hsr_top
   SIGNOFF FAIL hsr_top (not signed off): 27 passed; failed: rtl, drc, lvs, levels; open: record

The equivalence check, which had counted the 8 rewired slice scan inputs as
differing macro inputs, passed (6 of 6 items), and so did rtl. The rows were
removed. Flat timing on this run's parasitics then found three outputs short
of hold in shift at the fast corner (``runs/flat_timing.rst``), so the ECO
stage was added and a second run on the same layout was stopped.

Run 3, after the ECO
--------------------

The ECO stage put a delay cell ahead of 34 register-domain outputs. The
whole run with ``--record`` on that layout (about 50 minutes) gave:

::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        48 of 48 items passed, 145 s
   PASS  rtl          6 of 6 items passed, 252 s
   PASS  lvs          11 of 11 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 2908 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, faults, record

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
setup slack, func, slow                     +0.845 ns
hold slack, func, slow and fast             +0.291 ns, +0.127 ns
setup slack, shift, slow                    +6.533 ns
hold slack, shift, slow and fast            +0.166 ns, +0.022 ns
clock latency (mean) and skew               2.544 ns, 0.655 ns
power (workload), slices included           204.0 mW
static IR drop                              0.680% (8.2 mV)
DRC markers                                 0
cells placed, cell area, utilization        49,459, 997,220 um2, 80.6%
synthesized cells                           39,415
lines and branches covered                  98.7%, 96.6%
mutants caught, all and control             26 of 30, 17 of 20
==========================================  ==================================

Before the ECO, hold in shift was +0.113 ns at the slow corner and +0.013 ns
at the fast one (at ``irq``), and the cell area was 996,726 um2 in 49,425
cells. The other figures in the table moved by less than 0.1%. The figures are in ``runs/signoff.csv``.

The DRC notes that density was not checked (the configuration does not ask
for it) and that the slices, the SRAMs and the PHY are black boxes whose
insides are taken from their own runs or the kit. The PHY has no layout of
its own.

Antennas across the slice edges
-------------------------------

The sign-off antenna check and the router's see no antenna values on the
slice pins, and the kit's deck counts a gate as protected by a diode that
only a higher metal joins. The route stage therefore places a diode beside
each slice input and each gate that a slice output drives (722 diodes).
``make antenna-strict`` runs a copy of the kit's antenna deck, made at run
time, in which no diode protects a gate, on the top's ``final.gds`` with the
slices' layouts in it, and ``scripts/antenna_markers.py`` fails on any
marker. On the layout of run 3 it found no marker on any of its 31 rules
(16 minutes on one thread). ``make antenna-strict-test`` feeds the counter a
report with one marker and one with no rules, and both fail.
