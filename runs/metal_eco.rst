Metal-only fix of release 1.4
=============================

Release 1.4 takes the asynchronous reset off the 32 write-data flops of the
register block (``u_regs.w_data``), so that a register reset in the
``cfg_clk`` cycle after a ``FRAME_COUNT`` write can no longer reach the
``clk`` counter through the load select (specification and interface
description, "Release 1.4"). The RTL change is the patch
``eco/release_1_4/06_w_data_reset.patch`` on top of release 1.2's five, in a
copy of its own (``make metal-sources``, ``build/eco_1_4``). The layout
change is ``flow/top/metal.tcl`` (``make metal-top``) on release 1.3's final
top database (``build/hsr_top_spares/final.odb``); the floorplan document
("Metal-only fix (release 1.4)") describes it with a picture.

This record gives the masks that changed, the nets routed again against the
estimate, the tie cells and their loads, the timing on the reset branches
and the counter's load path before and after, and what failed or went
unchecked. The figures were first read in the working build and came out
the same in the release run of commit ``44e8149`` (``make signoff`` in a
fresh clone, ``runs/release_1_4_signoff.rst``), whose own checks ran
``make metal-changes``, ``make metal-layers`` and ``make metal-timing``
on the stage it built.

Masks
-----

``make metal-layers`` (``scripts/layer_changes.py``) compares every net's
wires, vias and special wires by layer between release 1.3's DEF and the
metal-only DEF:

=========  ==============  ===========================================
Layer      Changed nets    Nets
=========  ==============  ===========================================
Metal1     10              the six reset branches and the four tie nets
Via1       10              the same
Metal2     10              the same
Via2       10              the same
Metal3     10              the same
Via3 and   0               none
above
=========  ==============  ===========================================

Five masks change: Metal1, Via1, Metal2, Via2 and Metal3. Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.3's;
the sign-off holds them under ``[frozen] layers``. The check is seen to
fail when Metal3 is left out of the allowed layers (``make
metal-layers-test``).

Cells and nets
--------------

``make metal-changes`` (``scripts/def_changes.py`` against release 1.3's
DEF): 0 cells added, 0 removed, 0 moved or changed, fill left out; 4 new
nets (the tie nets, whose tie cells had open outputs), 6 nets routed again
(the reset branches). The stage's own count is the same, fill included.

The estimate, set in ``signoff/hsr_top_metal.toml`` before the first whole
sign-off run, was 10 nets routed again: the six branches that lose pins and
the four tie nets. A partial sign-off run of the frozen and routing checks
on a trial copy of the configuration had read 10 before.

The sign-off leaves free tie cells, whose outputs are open, out of its
start count as it leaves out fill, so it counts the four tie cells that the
fix connects as added. The configuration's goal for cells added is
therefore exactly 4, not the 0 that the plan names; ``make metal-changes``
holds the stage to 0 cells added by name.

Tie cells and their loads
-------------------------

===================  ====================  =====  ==================================  ============
Tie cell             Place (um)            Pins   ``w_data`` bits                     Farthest pin
===================  ====================  =====  ==================================  ============
spare_t21_free_hi_1  (315.4, 1986.4)       8      7, 8, 21, 25, 28, 29, 30, 31        155.8 um
spare_t21_free_hi_0  (330.7, 1975.0)       8      9, 14, 16, 18, 19, 23, 24, 27       177.1 um
spare_t22_free_hi_0  (511.2, 1963.7)       8      4, 11, 13, 15, 17, 20, 22, 26       196.3 um
spare_t22_free_hi_1  (529.4, 1952.4)       8      0, 1, 2, 3, 5, 6, 10, 12            188.6 um
===================  ====================  =====  ==================================  ============

Reset branches
--------------

The 32 pins sat on six branches of the register reset. ``net4092`` and
``net9587`` have wiring on Metal4 and were trimmed at the pins that left
them (net4092 from 47 pieces to 33, net9587 from 36 to 24; the dropped
pieces are on Metal2, Metal3, Via1 and Via2). ``net4095``, ``net4094``,
``net4097`` and ``net4068`` stay on Metal3 and below and were routed again.
After the fix ``net9587``, ``net4095``, ``net4094`` and ``net4097`` hold no
reset pin: ``rebuffer4094`` and ``rebuffer4097`` drive no load and
``rebuffer4095`` drives only ``rebuffer4097``; the buffers stay in place.
A 12 um piece of ``net9587`` on Metal4 leads to a trimmed pin and now ends
open; it is kept so that Metal4 does not change.

Timing before and after
-----------------------

``make metal-timing`` (``scripts/metal_timing.tcl``) reads each layout in a
session of its own for each corner, with its own extraction, and fails on a
branch pin that is not timed, a negative slack, a write-data reset pin that
is not on a spare tie-high cell, or one that still has a recovery or
removal check. It is seen to fail when release 1.3's top is taken for the
fixed one (``make metal-timing-test``). Slacks in ns:

===========================================  ========  ========  ========  ========
Check                                        Slow,     Slow,     Fast,     Fast,
                                             before    after     before    after
===========================================  ========  ========  ========  ========
net4068 (16 reset pins), recovery            11.837    11.880    13.916    13.936
net4068, removal                             2.313     2.271     0.923     0.907
net4092 (9 reset pins), recovery             10.992    11.144    13.569    13.634
net4092, removal                             3.462     3.313     1.392     1.335
``w_data`` reset pins, recovery              10.185    none      13.236    none
``w_data`` reset pins, removal               2.313     none      0.923     none
load path ``w_data`` to ``frame_count``,     4.979     4.978     6.565     6.563
setup
load path, hold                              0.653     0.659     0.193     0.195
===========================================  ========  ========  ========  ========

"none": the pins are held by tie cells and have no recovery or removal
check. The other four branches hold no reset pin but the write data's, both
before and after. The stage's own sessions, with both corners loaded, read
the whole top at slow setup +0.346 ns before and +0.344 ns after, hold
+0.334 ns at slow and +0.112 ns at fast, before and after.

Sign-off
--------

``hsr_top_metal`` signs off with SIGNOFF PASS in the release run of commit
``44e8149``, beside ``hsr_slice_spares`` and ``hsr_top_spares``, with its
frozen start being release 1.3's final top:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 416 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS hsr_top_metal: 33 passed; not applicable: record

===================  ===========  ============  ===========
Figure               Goal         Release 1.3   Release 1.4
===================  ===========  ============  ===========
cells added          exactly 4    952           4
cells removed        0            0             0
cells moved          0            0             0
cells resized        0            0             0
nets rerouted        at most 10   401           10
setup slack          positive     +0.203 ns     +0.201 ns
hold slack           positive     +0.093 ns     +0.093 ns
static IR drop       1.5%         0.596%        0.596%
===================  ===========  ============  ===========

The release 1.3 column is ``hsr_top_spares`` against its own start,
release 1.2's top. The worst setup path is the same in both, the 32-bit
increment of ``FRAME_COUNT`` from release 1.2, and it is 1.7 ps slower in
release 1.4 because the output net of ``eco_cell_493`` on it carries
15.41 fF against 15.20 fF. That net's own wiring did not change (it is not
among the 10), so the difference is coupling to a rewired neighbour in the
new extraction. The own checks of
the metal-only top all passed in the same run; their figures are in
``runs/release_1_4_signoff.rst``.

Write data after reset
----------------------

With no reset, ``w_data`` must stay unknown from reset until the port takes
the first write, and no control output may depend on it before then. Two
four-state checks hold this, each with every flop starting at X: the
register block's unit bench (``make unit-metal-x``) and a bench on the
routed metal-only top with the four routed spare slices (``make
xcheck-wdata``). Each fails on its bad input, where ``w_data`` is reset to
0: release 1.2's copy (``make unit-metal-x-test``, ``FAIL: 4 errors``) and
release 1.3's top (``make xcheck-wdata-test``). The CI run of commit
``2edb19b`` on a clean clone ran all four, on a metal-only ``final.v`` equal
to the release run's (``b5f317d642971012c4fc96cc9df215ff``):

.. code-block:: text

   in reset: 16 points, w_data all X, control outputs known
   after reset, idle: 200 points, w_data all X, control outputs known
   after reset, 25 reads: 206 points, w_data all X, control outputs known
   after the write: 60 points, w_data a5c35a55, control outputs known
   through cfg_rst_n: 94 points, w_data a5c35a55, control outputs known
   [   5.005 us] 608 cycles checked, 492 with w_data all X and 108 with w_data a5c35a55
   XCHECK PASS
   [0.258 us] w_data known after reset, 0 cycles after the release and before any write: 00000000

The last line is the bad input's, on release 1.3's top. A column-table read
before the first write copies the unknown ``w_data`` into ``tbl_wdata`` with
``tbl_write`` low, which the unit bench allows. The routed bench checks the
AXI4-Lite outputs and ``irq`` only, after a reset of both, and not during
the reset. The control outputs inside the top are checked on the routed top
by the four-state reset check of the own checks, with its column-table port.

What failed or went unchecked
-----------------------------

* The stage's wire reader stops on junction and short opcodes and on
  unusual via orientations; none occur on the six branches, and it would
  stop with an error on another net rather than pass it.
* A register reset that lands right at the ``cfg_clk`` edge that executes
  the write, not in the cycle after it, is covered by no test. Read from the
  RTL, not simulated: the reset clears ``aw_held`` and ``w_held`` at once,
  so ``frame_count_load`` (reset only at a ``cfg_clk`` edge) can take either
  value at that edge, or go metastable for a short time, and has one ``clk``
  period (7.8 ns) to settle before the counter reads it. The counter then
  keeps its count or takes the written value, both defined because
  ``w_data`` holds it. The same race stands in front of every core-facing
  register since release 1.1 and is not part of the fix.
