Release 1.4 sign-off
====================

Release 1.4 takes the reset off the 32 write-data flops of the register
block as a metal-only fix on release 1.3's final top (floorplan document,
"Metal-only fix (release 1.4)"; the stage and its figures are in
``runs/metal_eco.rst``). It is signed off at commit ``44e8149``. This record
gives the run that signed it off, from a fresh clone of ``44e8149`` under
the same parent folder as the project's checkout, so that the lock check had
the locked copy beside it, with ``build/`` linked to an empty folder:

.. code-block:: shell

   make signoff     # releases 1.1 to 1.3 rebuilt, MD5s checked, the three levels of 1.4, own checks
   make release     # the release bars on the same build
   make handoff     # hand-off views, the top's from release 1.4

Verdicts
--------

=====================  ===============================  ===============================
Level                  Record run (``make signoff``)    Release run (``make release``)
=====================  ===============================  ===============================
``hsr_slice_spares``   SIGNOFF PASS, 31 checks          SIGNOFF PASS, 32 checks
``hsr_top_spares``     SIGNOFF PASS, 33 checks          SIGNOFF PASS, 34 checks
``hsr_top_metal``      SIGNOFF PASS, 33 checks          SIGNOFF PASS, 34 checks
=====================  ===============================  ===============================

.. code-block:: text

   SIGNOFF PASS hsr_slice_spares: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS hsr_top_spares: 33 passed; not applicable: record
   SIGNOFF PASS hsr_top_metal: 33 passed; not applicable: record
   PASS  frozen       13 of 13 items passed, 416 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  drc          3 of 3 items passed, 3663 s
   signoff: every level and every own check passed

The release and hand-off runs on the same build:

.. code-block:: text

   SIGNOFF PASS hsr_slice_spares: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS hsr_top_spares: 34 passed
   SIGNOFF PASS hsr_top_metal: 34 passed
   readback: PASS, 29 views read back, summary in build/handoff_work/readback/summary.csv

``make signoff`` took 10,216 s (22:20 to 01:10 by the machine's clock),
inside the four hours that the whole run may take. ``make
release`` took 2,708 s (lock and record passing at all three levels, the
record check holding each level to ``runs/signoff.csv``) and ``make
handoff`` 71 s (29 views read back, the top's from ``hsr_top_metal`` and
the slice's from ``hsr_slice_spares``). The hand-off manifest names the
commit as ``44e8149`` "dirty", because the record run's new rows in
``runs/signoff.csv`` were the clone's only change.
``signoff/pending`` is empty. The record run wrote ``hsr_top_metal``'s 17
figures to ``runs/signoff.csv`` as new rows; the rows of the earlier
levels did not change.

Releases 1.1 to 1.3 rebuilt
---------------------------

The clone rebuilt releases 1.1, 1.2 and 1.3 on the way, and ``make
released-md5`` found all five final netlists equal to their records
(``runs/released_md5.tsv``):

======================  ================================  ========
Level                   ``final.v`` MD5                   Record
======================  ================================  ========
``hsr_slice``           377aadc411b19dfe4c2fb1866959000f  the same
``hsr_top``             8f1815c016b97e2a4335a5e39669f168  the same
``hsr_top_eco``         50cd051bce41f0b289e477fea93d492d  the same
``hsr_slice_spares``    a491fca7c94c88430e20d9a1e47a94b1  the same
``hsr_top_spares``      e990cd81ffb21cc0493e1e855549af90  the same
======================  ================================  ========

The metal-only top's ``final.v`` came out as
``b5f317d642971012c4fc96cc9df215ff``, equal to the one that the CI run of
commit ``2edb19b`` built on a clean clone. It now stands in
``runs/released_md5.tsv`` as release 1.4's record.

The metal-only top's figures
----------------------------

From the record run's ``report.json``, beside release 1.3's top from the
same run:

=============================  ====================  ====================
Figure                         ``hsr_top_spares``    ``hsr_top_metal``
=============================  ====================  ====================
setup slack                    +0.203 ns             +0.201 ns
hold slack                     +0.093 ns             +0.093 ns
static IR drop                 0.596%                0.596%
power (sign-off workload)      195.95 mW             195.95 mW
cells at synthesis             39,824                39,752
cells added (goal)             952 (952)             4 (4)
cells removed, moved, resized  0, 0, 0               0, 0, 0
nets rerouted (goal)           401 (450)             10 (10)
line and branch coverage       98.68%, 96.71%        98.69%, 96.72%
mutants, control mutants       26 of 30, 17 of 20    26 of 30, 17 of 20
=============================  ====================  ====================

The frozen check held every base layer of release 1.3's final top (the
same cells in the same places, fill included), the ports, pins, pin order
and outline, and Via3 to TopMetal2. The four cells added are the four free
tie-high cells that the fix connects, which the sign-off leaves out of its
start count while their outputs are open (``runs/metal_eco.rst``, "Cells
and nets"). Equivalence was proved against the synthesis of release 1.4's
patched RTL (``build/eco_1_4``). The slice is release 1.3's, reused.

Own checks
----------

The own checks of release 1.4 (``metal-signoff-scripts``) ran beside the
three levels' sign-off and passed; those of release 1.3
(``spare-signoff-scripts``) passed as well, as in release 1.3's record:

=========================  ===================================================
Check                      Result on ``hsr_top_metal``
=========================  ===================================================
change count               0 cells added, removed, moved or changed, fill left
                           out; 4 new nets, 6 routed again
layers                     Metal1, Metal2, Metal3, Via1 and Via2 changed on 10
                           nets, every one allowed
reset branches             recovery, removal and the load path before and
                           after at slow and fast, PASS; the write-data
                           reset pins untimed after the fix
unit case                  ``tb_regs_reset_load`` on release 1.4's copy, PASS
flat timing                func slow setup +0.200 ns, func fast hold +0.082 ns,
                           shift fast hold +0.062 ns, 0 unannotated nets,
                           288 spare clock pins left out by name
idle power                 6.66% at the typical corner (limit 10%), full load
                           156.79 mW (ceiling 159.55 mW); 6.67% at slow
PHY rails                  ``VDDRX`` 1.42 mV, ``VSSRX`` 6.73 mV (limit 18 mV)
clock report               pass at slow and fast; pixel capture hold +0.497 ns
                           and +0.633 ns, insertion 1.161 ns against 1.473 ns
four-state checks          release 1.4's patched RTL and the routed metal-only
                           top with the routed spare slices pass
scan shift                 8 chains holding all 25,747 scan flops, SCAN PASS
floorplan check            117 checks, 0 failed, the four used ties allowed by
                           name; farthest cell 215.9 um from a cluster
lane checks, bus pipeline  pass on release 1.4's patched design
routed active lead         pass, lead 3 at every restart of ``workload``
equivalence                the metal-only top's routed netlist equals release
                           1.4's patched RTL
=========================  ===================================================

Continuous integration
----------------------

CI ran on a clean clone of commit ``2edb19b`` with an empty ``HOME``, beside
the release run: exit 0 in 2,148 s. It builds release 1.4's synthesis and
stage, and runs the metal checks that need no sign-off run and the write
data's four-state checks (``runs/metal_eco.rst``, "Write data after
reset"). At commit ``9f3e48b``, which adds this record, the slice unit
bench's new fault and the check of release 1.4's netlist record after the
metal-only stage, CI passed on a clean clone with an empty ``HOME`` in
2,007 s, with the machine otherwise idle. The commits after ``44e8149``
add those checks, the slice unit bench's test for mutant survivor 13 and
the records, and change no design, constraint, layout or sign-off file.

What was not run or not checked
-------------------------------

- The write data's four-state checks (``make unit-metal-x``, ``make
  xcheck-wdata``) came after ``44e8149`` and ran in CI, not in the release
  run's own checks.
- The slice caught 27 of 30 mutants in the record run (survivors 10, 13 and
  16), where release 1.3's record run of the same slice read 28 of 30. The
  cause of the difference was not looked into. Survivor 13 has a unit bench
  fault since ``098fbac``; 10 and 16 are argued to change no slice output
  (unit bench README, "Known gaps").
- ``make antenna-strict`` ran on release 1.1's GDS only.
- The own checks of releases 1.1 and 1.2 were not run again, since their
  layouts came out with the recorded MD5 sums.
- The points listed in ``runs/metal_eco.rst`` ("What failed or went
  unchecked").
