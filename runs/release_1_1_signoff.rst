Release 1.1 sign-off
====================

Release 1.1 puts the north-band pipeline and the lane checks of the top on
clock gates, for idle power (specification, "Power" and "RTL freeze"). This
record gives the run that judged it, from a fresh clone of commit
``5df8d35`` under the same parent folder as the project's checkout, so that
the lock check had the locked copy beside it, with ``build/`` linked to an
empty folder:

::

   make signoff      # 5,332 s, exit 0
   make release      # 1,437 s, exit 2
   make handoff      # 61 s, exit 0

The slice passed both its record run and its release run. The top passed
every check but one: the mutant bar, at 25 of 30 caught where 26 are needed,
which ``signoff/pending`` lists. Its record run therefore ended SIGNOFF OPEN,
and its release run, where nothing may be open, SIGNOFF FAIL. Every own check
of ``make signoff`` passed. Release 1.1 is therefore not signed off at the
release bars; everything else that release 1.0 passed still passes.

Verdicts
--------

::

   SIGNOFF PASS hsr_slice: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN hsr_top (not signed off): 31 passed; open: mutants; not applicable: frozen, record
   SIGNOFF PASS hsr_slice: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL hsr_top (not signed off): 32 passed; failed: mutants; not applicable: frozen

The lock check ran and passed at both levels in both runs (``3 of 3 items
passed``). The top's release run also passed the record check against the
figures its record run wrote (``record 19 of 19``). The mutant line of both
top runs::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors are mutants 4 (framer), 9 (merge), 22 (a slice reset stage in
test mode), 26 (the sequencer's ``result_seen``) and 31, which is new. It
sets bit 1 of the lane-check gate's tail-count decrement to 0, which shortens
the gate's run after training from 8 to 4 cycles. The checkers need 3, so the
locked testbench can't see it, and its equivalence proof ran out of time. The
I/O unit bench ``tb_lane_checks`` counts the 8 tail edges and fails on a
4-cycle tail (``make lane-checks-test``), but unit benches do not count for
the bar, and the testbench is locked. The control draw passed, 17 of 20.

Figures against release 1.0
---------------------------

The top's layout in this run is the same as the one that the idle-power and
clock records of release 1.1 measured (``final.v`` MD5
``8f1815c016b97e2a4335a5e39669f168``), and the slice is unchanged
(``377aadc411b19dfe4c2fb1866959000f``, the same as in release 1.0).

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
Top mutants, all and control                        26 of 30, 17 of 20   25 of 30, 17 of 20
Scan chains, top                                    3,211 to 3,217       3,213 to 3,218
==================================================  ===================  ===================

The whole count is the top's placed cells and four slices of 17,658. The
top's pixel tree came out 0.42 ns longer at the slow corner than in release
1.0, and its capture registers gained as much hold; the clock report holds
the tree to the capture's own budget, which it meets with 0.312 ns to spare
(0.165 ns in release 1.0). The cause of the longer tree was not followed up.

Own checks
----------

``make signoff`` ran these after the two levels, in the same build:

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
===========================  ====================================================================

The clock gate checks (``lane-checks``, ``active-lead``, ``bus-exact`` and
``active-lead-routed``) were added to ``make signoff`` after commit
``5df8d35``, in commits that change no design, constraint or layout file.
They were run afterwards on the same build of the release clone (section
"Clock gate checks").

``make handoff`` then wrote the 29 hand-off views in 61 s and read every one
back (``PASS, 29 views read back``).

Clock gate checks
-----------------

On the release clone's build, after pulling the commits that add them:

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

``.ci/run`` on a clean clone of commit ``cee22fb`` (the release commit with
the clock gate checks and the OPEN message of ``make signoff``), with an empty
``HOME``: exit 0 in 971 s, the RTL clock gate checks and their fault tests
included.
