Mutation test survivors at the top
==================================

The sign-off's mutation test draws 30 mutants over all modules of the top and
20 more in control logic, with its seed unchanged. Release 1.1 (``5df8d35``)
caught 25 of the 30 where 26 are needed, so the top was SIGNOFF OPEN. This
record takes each survivor from ``mutants/mutants.csv`` and its repeat
command, says what it changes, and gives either the shortest input sequence
that makes a top port differ or the reason that none exists. The design, the
draw and the nine locked runs are unchanged.

=========  ===========================  ===================================================  ========================
Survivor   Place                        Change                                               Answer
=========  ===========================  ===================================================  ========================
4          ``u_framer``, line 130       ``line == 2'd1`` also true for ``line`` = 3          no input reaches it; proof
9          ``u_core.u_merge``, line 70  a packet whose lane tags disagree is kept            none found; argument
22         slice 0 reset stage          slice 0 leaves reset one edge late in scan mode      none found; argument
26         ``u_core.u_sequencer``       ``result_seen`` stuck at 0                           run ``flush_edge`` (caught)
31         ``u_lane_checks``, line 27   lane-check gate tail of 4 cycles instead of 8        no input reaches it; proof
=========  ===========================  ===================================================  ========================

With ``flush_edge`` the top catches 26 of 30, and the control draw stays at
17 of 20 (survivors 92, 94 and 110, which the bar allows). The pending row of
the mutant bar is dropped.

Survivor 26, the wait for the last slice results
------------------------------------------------

The flush sequence ends when no slice result has reached the core for 128
cycles (specification, "Flush sequence", step 5). With ``result_seen``
stuck at 0 the sequencer counts the 128 cycles from the drain's last step
instead, so ``FLUSH_DONE`` comes as many cycles early as the slices take to
return the last drained word, about 32 cycles. Every packet is out by then
in both designs, so the packets alone don't show it. What shows it is the
rule that a frame already under way when the flush ends is skipped whole
(specification, "Scan end"): a frame whose first line reaches the framer in
those 32 cycles is skipped by the design and taken by the mutant.

The shortest sequence is therefore two good frames, so that the banks hold
valid words and the flush has a drain, a frame that ends the scan, and a
frame whose first line starts inside that window. The run ``flush_edge``
does this with four frames, a frame that stops after its first line, and
1,325 pixel clocks of blanking after it. A sweep of that blanking on the RTL
and on the mutant gave the window:

=================  ==================  ===================
Blanking (pixel    RTL                 Mutant 26
clocks)
=================  ==================  ===================
up to 1,310        frame skipped       frame skipped
1,315 to 1,335     frame skipped       frame taken (fails)
1,340 and more     frame taken         frame taken
=================  ==================  ===================

The run sits in the middle of the window, so ten pixel clocks of drift either
way keep it there. It passed on the RTL at eight simulator seeds, and the
mutant failed at all eight.

Survivor 4, the framer's line compare
-------------------------------------

The mutant holds bit 1 of ``line`` at 0 in ``line == 2'd1``, so the compare
is also true for ``line`` = 3. The register ``line`` only ever takes 0, 1 or
2: reset gives 0, and every assignment gives 0, 1, 2 or its own value. No
input reaches the one value at which the mutant differs. Synthesis merges
the four ``line == 2'd1`` compares of the framer into one cell, so the
mutant acts on all four.

``make mutant-proofs`` proves it: a miter of the framer with the mutant in
all four compares against the framer as designed, every input free, both
started in reset, every output compared in every cycle (PDR, 79 s). The
mutant in the line-130 compare alone is proved the same way (75 s). The same
miter refutes a reachable mutant, bit 1 of ``line`` held at 1 in the four
compares, with a trace of 526 steps.

Survivor 31, the lane-check gate's tail
---------------------------------------

With bit 1 of ``tail_count - 1`` held at 0, the tail count runs 8, 5, 4, 1,
0 after training, so the checkers' gate gives 4 edges after ``train`` falls
instead of 8. A checker's last word reaches its error count and lock on the
third edge (input register, check register, count register), and
``train_valid``, the checkers' word valid, is ``CTRL.TRAIN`` and'ed with the
pixel valid, so no word enters after ``train`` falls. The 4 remaining edges
therefore move only data registers whose valid bits are already clear. No
port can show the mutant.

``make mutant-proofs`` proves it for every output of the unit (``lock`` and
``errors``) in every cycle from reset, with the word valid tied to ``train``
as the top ties it and the clock gate as a latch model (k-induction at depth
8, 8 s). The same miter refutes a 2-cycle tail, which loses the last word's
count, at step 12. The sign-off command's own proof of 31 covers the whole
top and was undecided in its time.

Survivors 9 and 22
------------------

No port sequence was found for either, and neither has a complete proof.
The formal runs below were made once to test the arguments, from scripts
outside the repository, and are not part of any check.

Survivor 9 keeps a packet whose eight lane tags disagree. A lane's tag starts
as a common field of the step bus, which the bus pipeline delivers to every
slice in the same cycle. Inside a slice one row-queue entry holds the tag for
both lanes and feeds both dividers' side chains. The four slices leave reset
together, their inputs are delayed alike, and their queue pushes depend only
on common fields and on weights that are equal in every lane once an init
pass has written every word. The tags can only disagree when a slice misses
or repeats a step, which no input causes. Within a slice, a PDR proof that
both lanes return the same tag, with all inputs and the SRAMs' read data
free, passed in 16 s, and failed without the initial reset. Across the
slices the argument was not checked. The testbench also reads
``MERGE_ERROR_COUNT`` as 0 at every checkpoint. The core's unit bench, which
drives the merge's lane inputs itself, fails with the same change (``make
unit-test``, fault ``merge_tags_agree``: ``FAIL: 3 errors``). That shows the
check at work where the tags do disagree, not that they can disagree at the
top.

Survivor 22 releases slice 0 and the bus stage above it one ``clk`` edge
after the rest of the core, when ``rst_n`` rises with ``scan_mode`` high.
At that edge every input from the core still holds its reset value, so the
bus stage loads reset values in both designs. Slice 0's registers step only
if ``scan_en`` opens its gate, and then only data registers change, each of
which is overwritten before use or read only with a valid bit that is equal
in both designs. In the RTL the scan chains do not exist yet, so ``scan_out``
carries nothing. A miter of the bus pipeline and slice 0 with and without the
mutant, the core's outputs held at zero until the first edge after the
release and free after it, found no difference in 18 half-cycle steps (the
release edge and seven more), and PDR gave no answer in 1,500 s. Three bad
inputs of the same miter (a release two edges late, free core outputs at the
release edge, unmasked value halves) failed within 9 to 13 steps. The
locked testbench never releases a reset with ``scan_mode`` high, so a run for
it would need an operation in the testbench sources that does. It would
still see nothing on the RTL, where the mutation test runs.

Runs added
----------

The two new runs are written by ``tests/gen_cases.py`` from the reference
model, and the generator still writes the nine locked runs byte for byte
(``signoff lock``: 0 of 34 locked files changed). The times are Verilator's
wall clock on the RTL.

==================  =========  =======================================  ==================================
Run                 Time (s)   Meeting cases of the interface           Mutant caught
==================  =========  =======================================  ==================================
``flush_edge``      0.85       a frame that starts as a flush ends;     26 (``BENCH FAIL 1544 errors``)
                               ``CTRL.ENABLE`` cleared while a flush
                               drains
``scan_end_stall``  0.58       ``m_axis_tready`` low at a scan end      none
==================  =========  =======================================  ==================================

Both runs passed on the RTL, and in gate-level simulation on the synthesized
and the routed netlist of release 1.1 from three random starts and from all
ones (``signoff run --only gatesim``, 22 of 22 items passed, 181 s). All
eleven runs together take 13.9 s. The mutant's repeat command
(``mutants/runs/26.log.cmd``) ends:

::

   [   124.126 us] ERROR packet 890 (model packet 890) mismatch during job 7
   BENCH FAIL 1544 errors

The mutant line of the sign-off run with the new runs
(``signoff run signoff/hsr_top.toml --only lock,design,bench,coverage,mutants``)::

   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)

What was not done
-----------------

The sign-off's patience was left at 4. The bar is met by a bench run, and
survivors 4 and 31 are proved by the project's own check, so a longer proof
by the sign-off command was not needed for the verdict. Survivors 9 and 22
rest on the arguments above.
