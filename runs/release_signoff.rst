Release sign-off
================

This is the run that releases Orographic-HSR 1.0. Commit ``28a13a5`` ("Tap
the register domain's test clock only from core tree nets with a strong
driver") was cloned fresh into ``/var/cache/hsr/release_clone`` with an empty
build folder, and ``make signoff`` rebuilt both levels from the RTL to GDS,
the top's ECO stage included, ran the whole sign-off at each level with
``--record`` and then every own check. ``make release`` then ran the sign-off
with the release bars on the same build. Every level and every check passed,
and ``signoff/pending`` is empty.

Sign-off
--------

========================  =====================================  ==========================================
Run                       Verdict                                Main figures
========================  =====================================  ==========================================
``hsr_slice``, record     SIGNOFF PASS, 29 checks                setup +0.345 ns (port-budget paths,
                                                                 ``setup_slack_ns``; +0.396 ns inside the
                                                                 slice in flat timing), hold +0.082 ns,
                                                                 IR 0.069%, 33.76 mW, DRC and LVS clean,
                                                                 17,658 cells placed
``hsr_top``, record       SIGNOFF PASS, 31 checks                setup +0.599 ns, hold +0.059 ns (shift,
                                                                 fast), IR 0.673%, 202.9 mW, DRC and LVS
                                                                 clean, 49,482 cells placed (120,114 with
                                                                 the four slices)
``hsr_slice``, release    SIGNOFF PASS, 30 checks                record within 2%
``hsr_top``, release      SIGNOFF PASS, 32 checks                record within 2%
========================  =====================================  ==========================================

The verdict lines::

   SIGNOFF PASS hsr_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS hsr_top: 31 passed; not applicable: lock, frozen, record
   SIGNOFF PASS hsr_slice: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS hsr_top: 32 passed; not applicable: lock, frozen

The lock check was not applicable in the clone, because the clone's folder
has no locked copy beside it to compare with. ``signoff lock`` in the
project's own checkout gave ``LOCK PASS`` on the same commit's limits. The
top run passed its goals (die area 8,735,280 um2, aspect ratio 1.9991, frame
rate 1,088 pixel clocks) and caught both of its deliberate faults, and the
slice run its one. Its other top figures: slack at the slow corner in
functional mode +0.599 ns setup and +0.262 ns hold, at the fast corner
+0.112 ns hold, in shift +0.252 ns (slow) and +0.059 ns (fast) of hold;
coverage 98.66% of lines and 96.64% of branches; mutants 26 of 30 and 17 of
20 in control. The new figures are in ``runs/signoff.csv``.

Own checks
----------

``make signoff`` ran these after the two levels, in the same build:

===========================  ====================================================================
Check                        Result
===========================  ====================================================================
``check-floorplan``          slice 45 and top 102 checks, none failed
``clock-report-slice``       pass
``clock-report-top``         pass at both corners: ``pix_clk`` insertion 0.742 ns against a budget
                             of 0.907 ns (slow) and 0.318 ns against 0.753 ns (fast)
``flat-timing``              pass in all four sessions: setup +0.396 ns (func, slow), hold
                             +0.082 ns (func, fast), +0.166 and +0.048 ns (shift); capture hold
                             +0.278 ns (slow) and +0.532 ns (fast) against the 0.1 ns floor
``phy-rails``                pass: ``VDDRX`` 1.42 mV (0.12%), ``VSSRX`` 6.73 mV (0.56%) at 10 mA
``idle-power``               pass: 14.07% at the typical corner (22.45 of 159.55 mW), judged;
                             13.93% at the slow corner (17.86 of 128.15 mW), reported
``antenna-strict``           31 rules, 0 markers
``scan-sim``                 slice 2 chains, top 8 chains of 3,211 to 3,217 flops, no error
``xcheck``                   pass, with the column-table port case
``xcheck-routed``            routed slice and routed top with four routed slices, pass
===========================  ====================================================================

Then ``make handoff`` in the same clone wrote the 29 hand-off views into
``build/handoff/`` in 59 s and read every one back (``PASS, 29 views read
back``). Its manifest names commit ``28a13a5`` for each view. As a new user
would, ``make handoff`` alone was also run in another fresh clone (commit
``a79ff72``, documents and pictures only since ``28a13a5``) with an empty
build folder: it built both levels to GDS and wrote and read back the same
29 views in 179 s, exit 0.

A first attempt
---------------

An earlier clean build of commit ``dd70c3d`` passed both sign-off runs, but
flat timing failed in shift: ``cfg_rst_n`` into the register domain's reset
synchronizer missed its removal check by 0.123 ns at the slow corner and
0.005 ns at the fast one, on the sign-off parasitics::

   top	-0.123	cfg_rst_n	u_cfg_reset_sync.stage[1]$_DFF_PN0_/RESET_B
   top	-0.072	cfg_rst_n	u_cfg_reset_sample.stage[0]$_DFF_P_/D

In scan mode the register domain is clocked from a core tree net, chosen by
its estimated arrival. The chosen net was driven by an ``sg13g2_buf_1``,
which took 0.615 ns to drive the wire to the mux, so the domain was clocked
at 2.651 ns against the flat reference of 2.247 ns, late where it should lead
the core. The level run does not see this, because it takes its reference
from the top registers alone. Only nets with drivers of strength 4 or more
are now candidates (``flow/top/cts.tcl``), and the mux input moved to a
leaf net. The same layout flow's extraction then gave +0.196 ns and
+0.027 ns of hold in shift, and the release run above +0.166 ns and
+0.048 ns on the sign-off parasitics.

What changed since the last whole runs
--------------------------------------

============================================  ===============  ===============
Figure                                        Before           Release
============================================  ===============  ===============
Top setup, func, slow                         +0.845 ns        +0.599 ns
Top hold, shift, fast                         +0.022 ns        +0.059 ns
Top cell area                                 997,220 um2      994,826 um2
Top power, typical                            204.0 mW         202.9 mW
``VSSRX`` drop at 10 mA                       27.6 mV          6.73 mV
``pix_clk`` insertion, slow                   0.790 ns         0.742 ns
Four-state check of the routed top            stalls           pass
============================================  ===============  ===============

The top was synthesized again after the register-block fix (run record
"Four-state check of the routed netlists"), so its placement and trees
changed. The slice is unchanged, and its figures equal those of its earlier
run.

Not checked
-----------

- Density. The kit's deck ran without its density rules, and the block
  carries no fill.
- The PHY inside its cell, which has no layout.
- Several meeting cases of the interface description take their outcome
  from the RTL, and no testbench run exercises them: a write and a read of
  one column-table entry in one cycle, an IRQ event and its clearing write
  in one cycle, FLUSH by command in mid-frame, ``CTRL.ENABLE`` cleared
  during a flush, ``m_axis_tready`` low at a scan end, and a reset between
  the two beats of a packet.
