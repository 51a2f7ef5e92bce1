Release 1.1 sign-off
====================

Release 1.1 puts the north-band pipeline and the lane checks of the top on
clock gates, for idle power (specification, "Power" and "RTL freeze"). It is
signed off at commit ``38feb20``, which adds two testbench runs and the
mutant proofs to the design, constraints and layout of commit ``5df8d35``.
This record gives the run that signed it off, from a fresh clone of
``38feb20`` under the same parent folder as the project's checkout, so that
the lock check had the locked copy beside it, with ``build/`` linked to an
empty folder:

::

   make signoff      # 5,573 s, exit 0
   make release      # 1,220 s, exit 0
   make handoff      # 48 s, exit 0

Both levels passed their record run and their release run, and every own
check of ``make signoff`` passed (``signoff: both levels and every own check
passed``). ``signoff/pending`` is empty.

Verdicts
--------

::

   SIGNOFF PASS hsr_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS hsr_top: 32 passed; not applicable: frozen, record
   SIGNOFF PASS hsr_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS hsr_top: 33 passed; not applicable: frozen

The lock check ran and passed at both levels in both runs (``3 of 3 items
passed``), and the release runs passed the record check against the figures
that the record runs wrote (slice ``17 of 17``, top ``19 of 19``). The
mutant lines of the top's record run::

   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

The new run ``flush_edge`` catches survivor 26. Survivors 4 and 31 are proved
unreachable by ``make mutant-proofs``, and 9 and 22 have no port sequence
found (``runs/mutants_top.rst``). The top's DRC took 2,871 s of the run.

The layout is the one of commit ``5df8d35``: the top's ``final.v`` has MD5
``8f1815c016b97e2a4335a5e39669f168`` and the slice's
``377aadc411b19dfe4c2fb1866959000f`` in both runs, and the record run wrote
the same figures to ``runs/signoff.csv`` as the run of ``5df8d35``, so every
figure below holds for both.

First run, commit 5df8d35
-------------------------

The first release run of 1.1 was made in the same way from commit
``5df8d35``:

::

   make signoff      # 5,332 s, exit 0
   make release      # 1,437 s, exit 2
   make handoff      # 61 s, exit 0

The top passed every check but the mutant bar, at 25 of 30 caught where 26
are needed. Its record run ended SIGNOFF OPEN and its release run SIGNOFF
FAIL:

::

   SIGNOFF OPEN hsr_top (not signed off): 31 passed; open: mutants; not applicable: frozen, record
   SIGNOFF FAIL hsr_top (not signed off): 32 passed; failed: mutants; not applicable: frozen

The survivors were mutants 4, 9, 22, 26 and 31, which the new runs and
proofs answer as above.

Figures against release 1.0
---------------------------

The slice is unchanged from release 1.0. The release 1.1 column is the same
in the runs of ``5df8d35`` and ``38feb20`` except the mutant row.

==================================================  ===================  ===================
Figure                                              Release 1.0          Release 1.1
==================================================  ===================  ===================
Top setup, func, slow                               +0.599 ns            +1.178 ns
Top hold, func, slow and fast                       +0.262, +0.112 ns    +0.346, +0.094 ns
Top hold, shift, slow and fast                      +0.252, +0.059 ns    +0.252, +0.085 ns
Slice setup (its port-budget paths) and hold        +0.345, +0.082 ns    +0.345, +0.082 ns
Flat setup (inside the slice) and hold, func        +0.396, +0.082 ns    +0.396, +0.082 ns
Flat hold, shift, slow and fast                     +0.166, +0.048 ns    +0.200, +0.029 ns
Flat capture hold, slow and fast                    +0.278, +0.532 ns    +0.470, +0.622 ns
``pix_clk`` insertion against budget, slow          0.742 of 0.907 ns    1.161 of 1.473 ns
``pix_clk`` insertion against budget, fast          0.318 of 0.753 ns    0.506 of 1.001 ns
Core IR drop, top                                   0.673%               0.595%
Top power, sign-off workload, typical               202.9 mW             195.8 mW
Idle power, typical (judged)                        14.07%               6.59%
Idle power, slow (reported)                         13.93%               6.60%
Full-load standard-cell power, typical              159.55 mW            156.63 mW
``VDDRX``, ``VSSRX`` drop at 10 mA                  1.42, 6.73 mV        1.42, 6.73 mV
Cells placed, top and whole                         49,482; 120,114      49,447; 120,079
Cells at synthesis, top                             39,446               39,452
Top coverage, lines and branches                    98.66%, 96.64%       98.68%, 96.69%
Top mutants, all and control                        26 of 30, 17 of 20   26 of 30, 17 of 20
Scan chains, top                                    3,211 to 3,217       3,213 to 3,218
==================================================  ===================  ===================

The whole count is the top's placed cells and four slices of 17,658. The
top's pixel tree came out 0.42 ns longer at the slow corner than in release
1.0, and its capture registers gained as much hold; the clock report holds
the tree to the capture's own budget, which it meets with 0.312 ns to spare
(0.165 ns in release 1.0). Placement moved the pixel FIFO to the north band,
and the capture's hold comes from 112 delay cells on the PHY data inputs
(``runs/pixel_clock.rst``).

Own checks
----------

``make signoff`` ran these after the two levels, in the same build. The table
is from the run of ``38feb20``; the run of ``5df8d35`` gave the same results
for the checks that it had.

===========================  ====================================================================
Check                        Result
===========================  ====================================================================
``check-floorplan``          slice 45 and top 102 checks, none failed
``clock-report-slice``       pass
``clock-report-top``         pass at both corners; every gated branch within 0.07 ns of the
                             register mean except motion (+0.109 ns slow), the four bus groups
                             within 0.04 ns, with 0.016 to 0.054 ns of skew
``flat-timing``              pass in all four sessions, figures above
``phy-rails``                pass: ``VDDRX`` 1.42 mV (0.12%), ``VSSRX`` 6.73 mV (0.56%) at 10 mA
``idle-power``               pass: 6.59% at the typical corner (10.32 of 156.63 mW), judged
                             against 10%; 6.60% at the slow corner, reported; twelve gates shut
``antenna-strict``           31 rules, 0 markers
``scan-sim``                 slice 2 chains, top 8 chains of 3,213 to 3,218 flops, no error
``xcheck``                   pass, with the column-table port case
``xcheck-routed``            routed slice and routed top with four routed slices, pass
``lane-checks``              I/O unit benches pass (P1)
``active-lead``              RTL, ``workload`` and ``flush``: lead 3 at every slice at all 2 and 27
                             restarts (P2)
``bus-exact``                every bench run, every cycle, 0 mismatches at every slice
``active-lead-routed``       routed netlists, ``workload``: lead 3 at every slice at both restarts
``mutant-proofs``            mutants 31 and 4 proved, both bad inputs refuted
===========================  ====================================================================

In the run of ``5df8d35`` the clock gate checks were not yet part of ``make
signoff``. They were added in commits that change no design, constraint or
layout file, and were run afterwards on the same build (section "Clock gate
checks"). ``make mutant-proofs`` came with ``38feb20``. ``make unit``, the
unit benches, joined ``make signoff`` in commit ``8b932f9``, after the
sign-off, and changes no design, constraint or layout file; it passed on the
release clone afterwards (``unit: every unit bench passed``). The check of
the bus group enables' eastward step joined ``make bus-exact`` in commit
``ea1f78c``; run there afterwards, all nine runs passed with 0 enable step
mismatches (470,226 group cycles checked in ``workload``).

``make handoff`` then wrote the 29 hand-off views in 48 s and read
every one back (``PASS, 29 views read back``), as it did in 61 s in the run
of ``5df8d35``.

Clock gate checks
-----------------

On the build of the run of ``5df8d35``, after pulling the commits that add
them:

========================  ==========================================================================
Check                     Result
========================  ==========================================================================
``lane-checks``           ``tb_lane_checks`` passes: 8 gate edges after training, 0 in the next
                          2,000 cycles, a clear with training long off taken in 2 edges (P1)
``active-lead``           RTL, ``workload`` and ``flush``: lead 3 at every slice at all 2 and 27
                          restarts after an idle stretch, ``ACTIVE LEAD PASS`` (P2)
``bus-exact``             all nine bench runs, every cycle: 0 forward and 0 result mismatches at
                          every slice, ``BUS EXACT PASS``
``active-lead-routed``    routed netlists of both levels (the MD5s above), ``workload``: lead 3
                          at every slice at both restarts, ``ACTIVE LEAD PASS``, 1,531 s. The
                          ``flush`` run, which ``make signoff`` leaves out for its time (over an
                          hour), passed once on the same netlists outside it: lead 3 at all 27
                          restarts
========================  ==========================================================================

The bad-input tests of these checks (``lane-checks-test``,
``active-lead-test``, ``bus-exact-test``) passed in the project's checkout on
the same RTL: a clear taken out of the lane checks' enable (7 errors) and a
4-cycle tail are caught; one and two extra registers in the enable path give
leads of 2 and 1 and fail on the specified 3 and on the minimum of 2; a zero
hold is caught in all nine runs and an 8-cycle hold in four. Run on the
same faults, the locked testbench's ``training`` run fails on the clear taken
out of the enable and passes on the 4-cycle tail, and the testbench passed
with each bus pipeline fault, so for those only these checks guard the
gating.

The review findings P1 to P4 of the release 1.1 plan and the run that covers
each are in the design review's release 1.1 entries.

CI
--

``.ci/run`` on a clean clone of the signed-off commit ``38feb20``, with an
empty ``HOME``, beside the sign-off run: exit 0 in 910 s, with the top's
mutant check at 26 of 30 and the mutant proofs and their bad inputs
included. On a clean clone of ``bd633f2``, which adds the unit benches and
this record, it gave exit 0 in 981 s, with ``make unit`` and its four faults
included. On a clean clone of ``542c6b1``, with the bus group enable step,
the unit benches' meeting cases and 14 unit faults, it gave exit 0 in
1,135 s.

Before the sign-off, ``.ci/run`` on a clean clone of commit ``cee22fb`` (the release commit with
the clock gate checks and the OPEN message of ``make signoff``), with an empty
``HOME``: exit 0 in 971 s, the RTL clock gate checks and their fault tests
included.
