Release 1.3 sign-off
====================

Release 1.3 puts spare cells into the signed-off layouts of both levels
(floorplan document, "Spare cells"). It is signed off at commit ``8827b1d``.
This record gives the run that signed it off, from a fresh clone of
``8827b1d`` under the same parent folder as the project's checkout, so that
the lock check had the locked copy beside it, with ``build/`` linked to an
empty folder:

.. code-block:: shell

   make signoff     # releases 1.1, 1.2 and 1.3 rebuilt, MD5s checked, both spare levels, own checks
   make release     # the release bars on the same build, both spare levels
   make handoff     # hand-off views from release 1.3

Verdicts
--------

=====================  ===============================  ===============================
Level                  Record run (``make signoff``)    Release run (``make release``)
=====================  ===============================  ===============================
``hsr_slice_spares``   SIGNOFF PASS, 31 checks          SIGNOFF PASS, 32 checks
``hsr_top_spares``     SIGNOFF PASS, 33 checks          SIGNOFF PASS, 34 checks
=====================  ===============================  ===============================

``make signoff`` took 6,963 s, well inside the four hours that the whole run
may take, ``make release`` 1,467 s (lock and record passing at both levels, the
record check holding each level to ``runs/signoff.csv``) and ``make
handoff`` 71 s (29 views read back, every level's from release 1.3). The
spare levels' ``final.v`` files came out equal to the working build's
(slice ``a491fca7c94c88430e20d9a1e47a94b1``, top
``e990cd81ffb21cc0493e1e855549af90``).
``signoff/pending`` is empty. The record run wrote both levels' figures to
``runs/signoff.csv`` as new rows; the rows of the earlier releases did not
change.

Releases 1.1 and 1.2 rebuilt
----------------------------

The clone rebuilt releases 1.1 and 1.2 on the way, and ``make
released-md5`` found every final netlist equal to its record
(``runs/released_md5.tsv``):

===============  ================================  ========
Level            ``final.v`` MD5                   Record
===============  ================================  ========
``hsr_slice``    377aadc411b19dfe4c2fb1866959000f  the same
``hsr_top``      8f1815c016b97e2a4335a5e39669f168  the same
``hsr_top_eco``  50cd051bce41f0b289e477fea93d492d  the same
===============  ================================  ========

The spare levels' own figures
-----------------------------

From the record run's ``report.json`` of each level:

=============================  ====================  ====================
Figure                         ``hsr_slice_spares``  ``hsr_top_spares``
=============================  ====================  ====================
setup slack                    +0.342 ns             +0.203 ns
hold slack                     +0.082 ns             +0.093 ns
static IR drop                 0.069%                0.596%
cells added (goal)             374 (374)             952 (952)
cells removed, moved, resized  0, 0, 0               0, 0, 0
nets rerouted (goal)           266 (300)             401 (450)
mutants, control mutants       28 of 30, 20 of 20    26 of 30, 17 of 20
=============================  ====================  ====================

The estimate behind the goals, the figures before and after and what failed
on the way are in ``runs/spare_cells.rst``.

Own checks
----------

``make signoff`` ended with "signoff: every level and every own check
passed". The own checks of release 1.3 (``spare-signoff-scripts``) passed:

=========================  ===================================================
Check                      Result
=========================  ===================================================
change count               slice 462 and top 1,176 cells added, every one a
                           spare, none removed, moved or changed
slice floorplan check      56 checks, 0 failed; largest distance 173.1 um
slice clock report         3,892 registers, 44 spare flops left out by name;
                           9 memory pins 0.645 to 0.674 ns ahead
slice abstract             equal to release 1.1's byte for byte
flat timing                func slow setup +0.202 ns, func fast hold +0.082 ns,
                           shift fast hold +0.062 ns, 0 unannotated nets,
                           288 spare clock pins left out by name
idle power                 6.66% at the typical corner (limit 10%), full load
                           156.79 mW (ceiling 159.55 mW); 6.67% at slow
PHY rails                  ``VDDRX`` 1.42 mV, ``VSSRX`` 6.73 mV (limit 18 mV)
top clock report           pass at slow and fast; pixel capture hold +0.497 ns
                           and +0.633 ns; slice clock pins within 0.030 ns
four-state checks          release 1.2's patched RTL, the routed spare slice
                           and the routed spare top pass
scan shift                 8 chains holding all 25,747 scan flops, SCAN PASS
top floorplan check        116 checks, 0 failed; largest distance 215.9 um
lane checks, bus pipeline  pass on release 1.2's patched design
routed active lead         pass
equivalence                the spare top's routed netlist equals release 1.2's
                           patched RTL
=========================  ===================================================

Continuous integration
----------------------

CI ran on a clean clone with an empty ``HOME`` at commit ``6ef2652``, which
adds release 1.4's unit case to it: exit 0 in 1,880 s, with a helper's
layout work on the same machine. At ``8827b1d`` it took 1,995 s beside the
release run itself. The spare stages and checks run beside the ECO's own
checks, and the spare layouts that CI built have the release run's
``final.v`` MD5 sums. These two sums now stand in ``runs/released_md5.tsv``
as release 1.3's record, so later runs of ``make signoff`` and CI check
them as well.

What was not run or not checked
-------------------------------

- ``make antenna-strict`` ran on release 1.1's GDS only.
- The own checks of releases 1.1 and 1.2 were not run again, since their
  layouts came out with the recorded MD5 sums (``make signoff
  SIGNOFF_RELEASE=1.2`` runs them).
- The top stage's own trace of the rows to keep clear found 153 port and
  capture registers, the floorplan check 191 port registers and 112 capture
  registers, because the stage follows the capture path through buffers
  only. The floorplan check found no spare in any of the check's spans.
- The points listed in ``runs/spare_cells.rst`` ("What failed or was left
  unchecked").
