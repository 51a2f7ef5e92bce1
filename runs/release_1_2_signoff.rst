Release 1.2 sign-off
====================

Release 1.2 mends the register block's event counters as a functional ECO on
release 1.1's final top (specification, "RTL freeze"; interface description,
"Registers"). It is signed off at commit ``0a3f2da``. This record gives the
run that signed it off, from a fresh clone of ``0a3f2da`` under the same
parent folder as the project's checkout, so that the lock check had the
locked copy beside it, with ``build/`` linked to an empty folder:

.. code-block:: shell

   make signoff     # slice, release 1.1's top, the ECO's top, then the own checks
   make release     # the release bars on the same build, all three levels
   make handoff     # hand-off views, the top's from the ECO

Verdicts
--------

=================  ===============================  ===============================
Level              Record run (``make signoff``)    Release run (``make release``)
=================  ===============================  ===============================
``hsr_slice``      SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks
``hsr_top``        SIGNOFF PASS, 32 checks          SIGNOFF PASS, 33 checks
``hsr_top_eco``    SIGNOFF PASS, 33 checks          SIGNOFF PASS, 34 checks
=================  ===============================  ===============================

``make signoff`` took 11,288 s, ``make release`` 2,616 s (lock 3 of 3 at
every level, the record check holding each level to ``runs/signoff.csv``)
and ``make handoff`` 63 s (29 views read back, the top's from the ECO).
``signoff/pending`` is empty. The record run wrote the ECO's figures to
``runs/signoff.csv`` as new rows; the rows of the slice and of release 1.1's
top came out unchanged.

Release 1.1 rebuilt
-------------------

The clone rebuilt release 1.1 from the frozen files. Both ``final.v`` files
have the MD5 sums of commit ``38feb20``'s release run, so its layout did not
change:

===============  ================================  ==================================
Level            ``final.v`` MD5                   Against ``38feb20``
===============  ================================  ==================================
``hsr_top``      8f1815c016b97e2a4335a5e39669f168  the same
``hsr_slice``    377aadc411b19dfe4c2fb1866959000f  the same
``hsr_top_eco``  50cd051bce41f0b289e477fea93d492d  new, equal to the working build's
===============  ================================  ==================================

The ECO's figures
-----------------

From the ECO's record run (``report.json`` of ``hsr_top_eco``):

====================================  ==============  ===============
Figure                                ECO's top       Release 1.1 top
====================================  ==============  ===============
setup, func, slow                     +0.203 ns       +1.178 ns
hold, func, fast                      +0.094 ns       +0.094 ns
hold, shift, fast                     +0.093 ns       +0.085 ns
static IR drop                        0.596%          0.595%
cells at synthesis                    39,824          39,452
cells added, removed, moved           592, 245, 0     --
nets rerouted                         1,210           --
====================================  ==============  ===============

Own checks
----------

``make signoff`` ended with "signoff: every level and every own check
passed" after 11,288 s. The own checks of release 1.1 (``signoff-scripts``)
passed on the rebuilt release 1.1 layout with release 1.1's figures (flat
setup +0.396 ns, antenna-strict 0 markers on 31 rules, idle power 6.59%,
mutant proofs, unit benches). The ECO's own checks (``eco-signoff-scripts``)
passed on the ECO's top:

=========================  ===================================================
Check                      Result on the ECO's top
=========================  ===================================================
flat timing                func slow setup +0.202 ns, func fast hold +0.082 ns,
                           shift fast hold +0.062 ns, 0 unannotated nets
idle power                 6.66% at the typical corner (limit 10%), full load
                           156.76 mW (ceiling 159.55 mW); 6.67% at slow
PHY rails                  ``VDDRX`` 1.42 mV, ``VSSRX`` 6.73 mV (limit 18 mV)
clock report               pass at slow and fast; pixel capture hold +0.497 ns
                           and +0.633 ns
new clock leaves           3 leaves within 0.057 ns (slow) and 0.035 ns (fast)
                           of their siblings
four-state checks          patched RTL and routed ECO top pass
scan shift                 8 chains, 3,213 to 3,232 flops, SCAN PASS
floorplan check            102 checks, 0 failed
lane checks, bus pipeline  pass on the patched design
routed active lead         pass (workload, 1,611 s)
equivalence                the ECO's routed netlist equals the patched RTL
counter unit bench         pass
=========================  ===================================================

What was not run or not checked
-------------------------------

- ``make antenna-strict`` ran on release 1.1's GDS only.
- The points listed in ``runs/eco_counters.rst`` ("What was not checked").
