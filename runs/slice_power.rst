Slice register activity and the stage gates (release 1.5)
=========================================================

Release 1.5 gates the clocks of the slice's register groups that seldom
load. This run gives each register group of ``hsr_slice`` the share of
full-load cycles in which it must load a new value, and the share in which
its flops change in release 1.4's RTL. It then spreads release 1.4's measured
full-load power over the groups and estimates the saving of the gates.

* The 17 stages of each divider load in 9.19% of the cycles. The two lanes
  load together, so both dividers' union is also 9.19%. Each row-queue entry
  loads in 1.15%, and the result value and tag registers in 9.19%.
* Release 1.5's RTL (``eco/release_1_5``) puts these groups on 26 gates a
  slice. The estimated saving is 39.3 mW: whole-design full-load
  standard-cell power at the typical corner falls from 156.79 mW to about
  117.4 mW, against the target of at most 141.1 mW. If the whole clock tree
  attributed to the gated flops stops too, the saving is up to 43.9 mW.
* The rule also selects seven groups that release 1.5 leaves on the slice
  clock. Each has 16 or more flops and loads in under half the cycles:
  ``u_delay.first_a``/``first_b``, ``u_delay.word``, the four
  ``u_delay.buffer_*``, and stage 4's finished words and tags in
  ``u_accumulate``. Gating them as well gives an estimated 8.0 mW more.

All power after gating is an estimate. Release 1.5's sign-off run gives the
measured figure ("Result").

You run it with ``make slice-activity`` (``mk/slice_activity.mk``). The run
needs release 1.4's idle-power measurement in
``build/metal_checks/top/idle_power``. The tables go to
``build/slice_activity/activity.txt`` and ``estimate.txt``, with CSV and JSON
files beside them.

Method
------

Window. The window is the idle-power flow's own full-load window. The locked
bench's ``workload`` RTL run (``tb/run_bench.sh workload``) places it, and
``scripts/idle_power.py windows`` reads the run's marks, as ``make
idle-power-activity`` does. It covers frames 9 and 10, 129,042 to 150,802 ns
(21.76 us), which is 2,786 rising edges of the slice clock. The slice clock
gate is open on all 2,786 edges in all four slices. This window is the same
as the one in release 1.4's measurement (``windows.json`` of that run). The
simulator's run with the monitor prints the same marks, and the script checks
all three.

Counting. The simulator (``$(SIMULATOR)``, seed 1, 4 threads) runs the
locked bench ``tb/hsr_tb.sv``, ``+test=workload``, on ``rtl/``. The monitor
``tests/slice_power/slice_activity.sv`` is a second top, as
``power_windows.sv`` is in the idle-power flow. The groups are in
``slice_groups.svh``. The monitor reads each slice's groups hierarchically
(``hsr_tb.dut.u_slice0`` to ``u_slice3``) at every falling edge of the slice
clock, where the RTL has settled. A rising edge inside the window counts a
load when the group's load condition was set at the falling edge before it.
It counts a change when any flop of the group differs between the falling
edges on either side (D != Q). Toggles are the flops that changed.

Load condition:

* A group with an RTL write enable uses that enable: the row-queue entries,
  ``u_delay.first_*`` and ``buffer_*``, ``pixel_*``, and ``pass_init``.
* A stage tagged by a valid uses the valid at its input. Divider stage k
  uses ``valid_chain[k-1]`` of its divider, and the operand stage uses
  ``in_valid``. The accumulate stages use the update or drain valids. The
  port registers use ``lane_valid`` at the slice port. ``u_delay.word`` uses
  ``read_taken``.
* The result value and tag registers load when either divider's output is
  valid.
* The queue pointers load on a push, a pop or a clear.
* Valid and control flops have neither (``follows`` in the CSV). They must
  load whenever their input differs, so their load share is their change
  share.

All four slices gave the same counts, so the shares below are the four
slices together.

Release 1.5's RTL. The same run and monitor also ran on a copy of ``rtl/``
patched with ``eco/release_1_5/07_stage_gates.patch`` (MD5
``7e6c69f1369b74fec2722a92cbeba504``), with ``SLICE_ACTIVITY_GATED`` set for
its divider hierarchy. The bench passes, and every group loads in the same
cycles as in release 1.4. The run measures how often the gated flops still
change.

Power. The inputs are release 1.4's measurement of the metal-only top at the
typical corner (``build/metal_checks/top/idle_power``): the instance report
of the full window (``reports/full_instances.rpt``), the judge's figures, and
the routed slice netlist that the measurement read (``inputs/hsr_slice.v``,
MD5 ``a491fca7c94c88430e20d9a1e47a94b1``, the signed-off
``hsr_slice_spares``; top ``b5f317d6...``). The report gives the power of
every cell, so no ``report_power`` run of this study was needed.

* Flop power by group is measured. The script maps each flop cell to its
  group by its RTL register name. The sums match the judge's shares: slices
  flops 55.95 mW, clock trees and gates 30.65 mW.
* Clock tree power by group is estimated. Each clock buffer's measured power
  is spread over the flops and memories below it in the routed tree. Leaf
  buffers, which drive flops, are kept apart from the upper levels.
* A flop's power is split into a clock-pin part, paid on every edge, and a
  data part, paid per toggle. The split is estimated with a fit over 79
  groups (R2 0.89): 2.785 uW a flop with no toggle plus 9.135 uW per toggle
  a flop and cycle. The Liberty view agrees: ``sg13g2_sdfrbpq_1`` at
  ``typ_1p20V_25C`` takes about 11 fJ on each clock edge, about 2.8 uW at
  128 MHz.

After gating, a group's clock-pin part and its leaf buffers scale with its
load share. Its data part, and the logic whose whole fan-in is the group,
scale with its toggles after gating against before:

* Groups that release 1.5 gates use the toggles measured in release 1.5's
  RTL run.
* Groups with an RTL enable already change only when they load, so their
  toggles stay as they are.
* For stage 4's words the assumed bound is half of the group's bits a load.

The upper clock-tree levels are kept whole: this is the estimate. Scaling
them as well gives the upper bound. Each new gate is charged as the slice's
own clock gate measures, 3.82 uW internal plus 2.22 uW switching times its
load share.

Cross-check from flop counts and the architecture's split: release 1.5's
gated flops are 9,928 of the slices' 15,568 logic flops (63.8%). On that
share, the 86.6 mW of slice flops and clock trees gives 55.2 mW. The
instances give 48.9 mW.

Activity
--------

Divider stages. The flop counts are the RTL widths. The routed netlist has
the same counts except in stage 16, which has 35 and 34 flops, because
synthesis removed that stage's remainder and weight. "On the gate" is the
flops of both dividers that release 1.5 puts on the stage's shared gate:
each divider's stage less its valid flop, and in divider A less the side
field's top (row) bit.

=====  ===========  ===========  =======  =======  ========  ========  =========  =========
Stage  Flops A / B  Flops both   Load A   Load B   Load      Change A  Change     Gated
                    (on gate)    %        %        both %    / B %     both %     flops'
                                                                                  change %
                                                                                  1.4 / 1.5
=====  ===========  ===========  =======  =======  ========  ========  =========  =========
0      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
1      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
2      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
3      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
4      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
5      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
6      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
7      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
8      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
9      55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
10     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
11     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
12     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
13     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
14     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
15     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
16     55 / 54      109 (106)    9.19     9.19     9.19      18.38     18.38      13.78 / 9.19
=====  ===========  ===========  =======  =======  ========  ========  =========  =========

Each divider takes 256 words a slice in the window, one every 10.9 cycles.
In release 1.4 a whole stage changes twice for each word, because its valid
flop rises and falls. Its data flops change in 384 cycles for 256 words,
and 256 of those cycles have no valid at the stage's input: the operand
stage takes the queue's head on every cycle, and what it takes without a
valid also moves down the stages. In release 1.5 the gated flops change only
when they load. Their toggles fall to 58% of release 1.4's (26,203 against
45,310 in the operand stage, four slices).

Other groups (flops a slice, RTL widths; the routed netlist has one flop
fewer in ``in_col_*``, where ``in_col_x[9]`` is unused):

===================================================  =====  =======  ========  ===========================
Group                                                Flops  Load %   Change %  Decision under the rule
                                                                     1.4
===================================================  =====  =======  ========  ===========================
port: ``in_lane_valid``                              1      41.42    41.42     keep (under 16)
port: ``active_q`` (free-running clock)              1      0.00     0.00      keep (under 16)
port: ``in_lane_*`` but the valid                    38     73.80    73.80     keep
port: ``in_frame_*``                                 3      73.80    0.14      keep (under 16)
port: ``in_col_valid``, ``in_col_drain``             2      73.80    0.14      keep (under 16)
port: other ``in_col_*``                             62     73.80    73.58     keep
port: all but ``in_lane_valid``                      105    73.80    73.80     keep
delay: ``first_a``, ``first_b``                      24     36.76    36.76     **gate, not in 1.5**
delay: ``read_taken``, ``word_valid``                2      94.11    94.11     keep (under 16)
delay: ``read_slot``                                 2      36.76    36.90     keep (under 16)
delay: ``word_slot``                                 2      36.76    36.90     keep (under 16)
delay: ``word``                                      48     36.76    36.76     **gate, not in 1.5**
delay: ``buffer_0``                                  48     9.19     9.19      **gate, not in 1.5**
delay: ``buffer_1``                                  48     9.19     9.19      **gate, not in 1.5**
delay: ``buffer_2``                                  48     9.19     9.19      **gate, not in 1.5**
delay: ``buffer_3``                                  48     9.19     9.19      **gate, not in 1.5**
delay: ``pixel_a``, ``pixel_b``                      24     73.51    73.51     keep
accumulate: ``pass_init``                            1      0.07     0.00      keep (under 16)
accumulate: stage 1 valids (``update_1``,            4      41.35    41.35     keep (under 16)
``drain_1``)
accumulate: stage 1 data                             69     73.51    73.58     keep
accumulate: stage 2 valids                           4      41.35    41.35     keep (under 16)
accumulate: stage 2 data                             69     73.51    73.58     keep
accumulate: stage 2 bank operands (``pixel_2``,      72     73.51    73.58     keep
``product_share_2``, 4 banks)
accumulate: stage 3 valids                           4      41.35    41.35     keep (under 16)
accumulate: stage 3 data (with ``match_*_3``)        73     73.51    94.58     keep
accumulate: stage 3 products (``product_3``)         68     73.51    71.86     keep
accumulate: stage 3 read words (``read_word``)       128    73.51    73.51     keep
accumulate: forwarding enables                       8      62.17    62.17     keep (under 16)
accumulate: ``newer_data``                           128    73.51    93.36     keep
accumulate: ``older_data``                           128    73.51    93.36     keep
accumulate: stage 4 addresses (``*_addr_4``)         18     73.51    73.58     keep
accumulate: stage 4 finish words and tags            161    9.19     93.47     **gate, not in 1.5**
(``left/right_word_a/b``, ``*_tag_out``,
``finish_row``)
accumulate: stage 4 valids and ``saturated``         5      11.70    11.70     keep (under 16)
queue: ``u_first_row.entry_0`` .. ``entry_3``        82     1.15     1.15      gate, in 1.5
(each)
queue: ``u_first_row`` pointers and count            7      9.19     9.19      keep (under 16)
queue: ``u_second_row.entry_0`` .. ``entry_3``       82     1.15     1.15      gate, in 1.5
(each)
queue: ``u_second_row`` pointers and count           7      9.19     9.19      keep (under 16)
queue: ``second_turn``                               1      9.19     9.19      keep (under 16)
result: ``result_valid``                             2      9.19     9.19      keep (under 16)
result: ``result_row``                               1      9.19     9.19      keep (under 16)
result: ``result_value``                             32     9.19     13.78     gate, in 1.5
result: ``result_tag``                               32     9.19     9.19      gate, in 1.5
result: ``result_saturated``                         1      0.00     0.00      keep (under 16)
===================================================  =====  =======  ========  ===========================

The groups sum to 3,933 flops a slice at RTL widths. The routed slice has
3,892 logic flops and 44 spare flops.

The port data loads only when ``lane_valid`` is set (73.80%). Narrower
needs do not change the decision. The lane data is read only in a store step,
and the column fields only in an update or drain step: both are 73.51%.
Stage 4's words change in 93.47% of the cycles but load in only 9.19%. They
take the banks' read and forwarded words on every cycle, whether or not the
word is valid.

Gate decisions
--------------

The rule is: gate each divider stage, and any other group of at least 16
flops that loads in under half of the full-load cycles. Applied to the
tables, it gates:

* The 17 divider stages, one gate a stage shared by both lanes. The load is
  9.19%. Release 1.5 gates them.
* The 8 row-queue entries, with a load of 1.15% each. Release 1.5 gates
  them.
* ``result_value`` and ``result_tag``, with a load of 9.19%. Release 1.5
  gates them on one gate.
* **Not in release 1.5:** ``u_delay.first_a/b`` (24 flops, 36.76%),
  ``u_delay.word`` (48, 36.76%), ``u_delay.buffer_0`` to ``buffer_3`` (48
  each, 9.19%), and ``u_accumulate``'s stage 4 finish words and tags (161,
  9.19%).

The seven groups that the rule adds were gated too in a trial of the whole
slice (34 gates: one for the first pixels, one for the read word, one for
each slot buffer and one for stage 4's words, whose enable came from stage
3's flops alone). The RTL passed the lockstep with release 1.4, but the
layout failed the slice clock report after the tree (design review V2).
The tree builder balances every gated branch against the free registers,
so a deeper gated branch makes every register later. In the trial with the
slice gate held, the latest registers were the fourth slot buffer (2.21 to
2.23 ns at the slow corner) and lane B's bank pipelines (2.15 to 2.19 ns),
against 2.06 ns at most in release 1.3's tree. The register mean rose
against release 1.3's by:

==========================================  =========  =========
Layout of the trial                         Slow (ns)  Fast (ns)
==========================================  =========  =========
34 gates                                    +0.323     +0.182
34 gates, slice gate held at release 1.1's  +0.107     +0.098
26 gates (release 1.5)                      -0.005     +0.004
==========================================  =========  =========

The bound is 0.02 ns, because the frozen top counts its shift-mode port
budgets from the mean and has 0.062 ns of flat hold to give. Release 1.5
therefore leaves these seven groups on the slice clock, and the estimated
8.0 mW that they would save stays open. The 26-gate layout's mean is not a
margin either: the same netlist placed with 4 threads instead of 8, with
the slice gate held, came out +0.036 ns slow and +0.063 ns fast.

Every other group either loads in half the cycles or more (the ports, the
accumulate stages 1 to 3, the forwarding words, the stage 4 addresses,
``u_delay.pixel_*``), or has fewer than 16 flops. Those are kept.

Estimate of the saving
----------------------

The figures are for the four slices, in mW at the typical corner, from the
full window. "Before" is measured per instance. "After" is estimated as
described under "Method".

=====================================  ======  ======  =============  ============  ======  ======  ======
Gated groups                           Flops   Load %  Flops before   Clock tree    Before  After   Saving
                                                       / after        before/after
=====================================  ======  ======  =============  ============  ======  ======  ======
17 divider stages (on the gates)       7,048   9.19    21.98 / 3.24   13.18 / 4.34  35.78   8.22    27.57
8 row-queue entries                    2,624   1.15    7.36 / 0.18    5.08 / 1.40   12.45   1.71    10.74
``result_value``, ``result_tag``       256     9.19    0.82 / 0.13    0.48 / 0.16   1.40    0.36    1.04
**release 1.5 total**                  9,928           30.17 / 3.55   18.74 / 5.90  49.63   10.28   39.35
``u_delay.first_a/b``                  96      36.76   0.39 / 0.24    0.21 / 0.12   0.68    0.46    0.22
``u_delay.word``                       192     36.76   1.08 / 0.59    0.44 / 0.27   2.00    1.36    0.64
``u_delay.buffer_0`` .. ``_3``         768     9.19    2.48 / 0.51    1.56 / 0.58   4.05    1.16    2.89
stage 4 words and tags                 644     9.19    3.57 / 0.47    1.21 / 0.39   5.17    0.95    4.22
**rule total**                         11,628          37.68 / 5.35   22.15 / 7.26  61.53   14.21   47.32
=====================================  ======  ======  =============  ============  ======  ======  ======

"Before" and "After" also hold the logic whose whole fan-in is the group:
0.62 mW for the dividers (0.36 after), 0.49 mW for ``u_delay.word``
(unchanged) and 0.39 mW for stage 4 (0.07 after). "After" also holds the new
gates: 26 a slice in release 1.5, 0.41 mW in all, and 0.53 mW with the
rule's seven more.

===============================  ========  =================  =================
Share (mW)                       1.4       1.5, estimate      Rule, estimate
                                 measured
===============================  ========  =================  =================
slices: flops                    55.95     29.34              23.62
slices: clock trees and gates    30.65     18.22              16.28
slices: other cells              12.62     12.31              12.00
top (unchanged)                  57.58     57.58              57.58
all standard cells               156.79    **117.45**         **109.47**
upper bound (whole tree gated)             112.86             104.02
===============================  ========  =================  =================

The release 1.5 target is at most 141.1 mW. The estimate for release 1.5's
gates is 117.4 mW, 23.7 mW under the target. Meeting the target needs a
saving of 15.7 mW, 40% of the estimate. The rule's seven extra groups
would add about 8.0 mW of saving. 4.2 mW of that is stage 4's words, whose
stale data now moves on 93% of the cycles.

What was not measured
---------------------

* No power after gating was measured. Every "after" figure is an estimate
  from release 1.4's per-instance power, this run's load shares and toggle
  counts, and the model above. Release 1.5's netlist has not been
  synthesized, placed, routed or run through the idle-power flow for this
  record.
* Clock tree power is spread over the groups by the sinks below each
  buffer. It is not measured per group. Release 1.5's clock tree synthesis
  will build new subtrees behind the gates. The upper levels, kept whole in
  the estimate, may shrink or grow, and the gates may add buffers of their
  own.
* The split of flop power into a clock-pin part and a data part is a fit.
  The Liberty clock-pin energy checks it, but it is not a measurement. The
  D-pin power of flops whose hold mux release 1.5 removes (the entries'
  inputs now follow stage 4's moving words) is not counted. Neither is the
  mux logic that goes, or logic with a mixed fan-in, such as the entries'
  write muxes fed by stage 4.
* Toggles after gating are measured only for the groups in release 1.5's
  RTL. For stage 4's words the bound of half the bits a load is an
  assumption.
* The toggles are counted on the RTL. Flops that synthesis removed (stage 16
  remainder and weight, ``in_col_x[9]``) are counted in the RTL shares but
  have no power.
* The result is for the typical corner and the workload's frames 9 and 10
  only. The slow corner, the other bench runs and the idle window were not
  estimated. Idle power should not rise, since every new gate sits behind
  the slice's gate.
* The top is taken as unchanged. Its ``result_*`` input nets will toggle
  less, which is not counted.

Run
---

``make slice-activity`` from an empty ``build/slice_activity`` took 55 s,
4 threads. Of that, 49 s is the RTL bench's build, and the two simulator
runs take about 2 s each. ::

   power: full-load window 129042 to 150802 ns (frames 9 and 10), idle window 206402 to 220402 ns
   slice activity: full-load window 129042 to 150802 ns, slice 0 2786 cycles (2786 gated clock edges), ...
   slice activity: 3933 flops a slice in the groups (RTL widths)
   slice activity: release 1.5's run loads every group in the same cycles
   slice activity: groups of 16 or more flops loading in under half the cycles that release 1.5 does not gate: delay.first, delay.word, delay.buffer_0, delay.buffer_1, delay.buffer_2, delay.buffer_3, accumulate.stage4.words_tags
   slice activity: flop power 2.785 uW a flop at no toggle (clock pin) + 9.135 uW per toggle a flop and cycle, fit over 79 groups, R2 0.890
   plan total: saving 39.35 mW (up to 43.93 mW with the whole attributed clock tree gated), full load 156.79 -> 117.45 mW (-> 112.86), target 141.1 mW: met
   plan total: saving 47.32 mW (up to 52.77 mW with the whole attributed clock tree gated), full load 156.79 -> 109.47 mW (-> 104.02), target 141.1 mW: met

Result
------

Release 1.5's own checks measured the routed top with the routed release 1.5
slices in the same full-load window, at the typical corner, in the record
run of commit ``dbb0ca8`` (``make power-signoff-scripts`` in
``make signoff``, `Release 1.5 sign-off`__):

__ release_1_5_signoff.rst

===============================  ==========  ==========  ==========
Share (mW)                       1.4         1.5         1.5
                                 measured    estimate    measured
===============================  ==========  ==========  ==========
slices: flops                    55.95       29.34       30.69
slices: clock trees and gates    30.65       18.22       16.97
slices: other cells              12.62       12.31       12.63
top                              57.58       57.58       57.31
all standard cells               156.79      117.45      **117.60**
memories, beside                 108.92                  108.89
idle, all standard cells         10.45                   10.44
idle share of full load          6.66%                   **8.88%**
===============================  ==========  ==========  ==========

::

   power: full-load standard-cell power 117.60 mW, within the ceiling of 141.10 mW
   IDLE POWER PASS idle 8.88% of full-load standard-cell power at typ_1p20V_25C (limit 10%, the specification's 15%)

The saving is 39.19 mW against the estimate's 39.35 mW, and the target of
141.1 mW is met by 23.5 mW. The flops came out 1.35 mW above the estimate
and the clock trees 1.25 mW below it: the new trees behind the gates are
smaller than the share of release 1.4's tree that the estimate kept. Idle
power is unchanged, so its share of the lower full load rises to 8.88%,
within the 10% bar. The working build's measurement of the same netlists
gave the same figures.
