Release notes
=============

Orographic-HSR was first signed off as release 1.0. Releases 1.1 to 1.5
each make one change on the layout of the release before it, and releases
1.6 and 1.7 lay the top out again from its synthesis. The frozen sources in
``rtl/``, ``tb/``, ``tests/cases/`` and ``constraints/`` build release 1.1.
Each later RTL change is a patch set under ``eco/``, applied after the
patches of the releases before it to a copy of the sources of its own under
``build/``.

=======  ===========  ==================================================  ===========================================
Release  Commit       Change                                              Levels signed off
=======  ===========  ==================================================  ===========================================
1.7      open         two mends of the top's RTL, the top laid out        ``hsr_slice_power``; ``hsr_top_mend`` open
                      again around release 1.5's slices
1.6      open         six mends of the top's RTL, the top laid out        none; ``hsr_slice_power`` and
                      again around release 1.5's slices                   ``hsr_top_fix`` open
1.5      open         clock gates on the slices' divider stages,          ``hsr_slice_power``; ``hsr_top_power`` open
                      row-queue entries and result registers
1.4      ``44e8149``  write data without reset, as a metal-only fix of    ``hsr_slice_spares``, ``hsr_top_spares``,
                      release 1.3's top                                   ``hsr_top_metal``
1.3      ``8827b1d``  spare cells in the layouts of both levels           ``hsr_slice_spares``, ``hsr_top_spares``
1.2      ``0a3f2da``  event counters, as a functional ECO on release      ``hsr_slice``, ``hsr_top``, ``hsr_top_eco``
                      1.1's top
1.1      ``38feb20``  clock gates on the top's north-band pipeline and    ``hsr_slice``, ``hsr_top``
                      lane checks, for idle power
1.0      ``28a13a5``  the first signed-off design                         ``hsr_slice``, ``hsr_top``
=======  ===========  ==================================================  ===========================================

``make signoff`` signs off release 1.7. On the way it rebuilds the three
slices that release 1.5's slice stands on (releases 1.1, 1.3 and 1.5) and
release 1.7's top, and checks their ``final.v`` against the MD5 sums
recorded for them (``runs/released_md5.tsv``, ``make released-md5``). The
ECO, spare and metal-only stages of the earlier tops stay in the tree,
outside ``make signoff`` and CI. They were last run in full at commit
``dbb0ca8``, release 1.5's record run, where ``make signoff
SIGNOFF_RELEASE=1.5`` (or ``1.4``, ``1.3``, ``1.2``, ``1.1``) rebuilds and
signs off an earlier release with its own checks. Release 1.6's top
(``mk/top_fix.mk``) was last run in full at commit ``3c2738b``, its record
run. Release 1.0 is rebuilt by checking out its commit and running the same
targets.

Release 1.7
-----------

Release 1.7 changes two units of the top's RTL (specification, "Release
1.7"). The motion unit lets a bad frame leave without its fit, so the pass
after a padded frame starts 27 cycles sooner and no legal frame timing
overflows the pixel FIFO. The sequencer drops an estimate that is under way
at a disable, so ``OFFSET`` and ``SHIFT`` hold while ``CTRL.ENABLE`` is
clear and a quick re-enable starts the next scan as any enable does. The
slice is release 1.5's. The changes are the patches in
``eco/release_1_7/``, which ``make mend-sources`` applies after release
1.6's to a copy in ``build/eco_1_7``.

Five cases of the chip timing bench send the two faults (``make
mend-unit``), and each fails on release 1.6's copy (``make
mend-unit-test``): three with padded frames whose blanking falls before the
frame end, and two that clear ``CTRL.ENABLE`` at each cycle of a frame's
estimate, with and without setting it again at once. A new bench
``tests/chip_reset`` pulses ``rst_n`` inside a frame and runs as an extra
bench of the top's mutant draw, where it catches the pixel reset
synchronizer held released, the one survivor that no bench reached in
release 1.6.

The top is laid out again as ``hsr_top_mend`` with release 1.6's stages
(``make layout-top-mend``). Two steps are switched on for this top only:
the clock tree stage balances the four slice clock pins with a buffer of
chosen size, and the route stage buffers an output that logic drives alone
(floorplan, "Release 1.7 top").

.. image:: images/hsr_top_mend.png
   :width: 600
   :alt: Routed top of release 1.7 with the pixel buffer's cells in green over the west two thirds of the north band and the register block in yellow

The picture (``make pictures-mend``) shows the routed top with the pixel
buffer's cells in green and the register block's in yellow.

=======================================  ================  ================
Figure (record run of ``04a8d4a``)       Release 1.6       Release 1.7
=======================================  ================  ================
Top cells at synthesis                   52,611            52,585
Top placed utilization, placed / final   64.6% / 75.9%     64.7% / 75.7%
Top setup / hold (sign-off)              +0.277 / +0.004   +0.717 / +0.044
Flat hold, shift at fast                 +0.004            +0.044
Top power (sign-off's own run)           164.64 mW         166.10 mW
Static IR drop, top                      0.513%            0.507%
``pix_clk`` insertion, slow              0.745 ns          0.872 ns
Full-load standard-cell power            129.57 mW         131.41 mW
Idle power                               7.84%             8.06%
Mutants, top / slice                     25 / 25 of 30     26 / 26 of 30
=======================================  ================  ================

The whole record is in `Release 1.7 sign-off`__.

__ ../runs/release_1_7_signoff.rst

Open points of release 1.7:

- The locked testbench's ``counters`` run fails from its third random
  start, on both netlists and on the RTL alike, because its timed writes
  can step over the event's ``cfg_clk`` cycle (``tb/pending``).
- The final top is at 75.7% placed utilization against the floorplan
  check's 75% (``tb/pending``, ``make mend-floorplan-final``). Most of its
  hold and delay cells end on the pixel buffer's scan inputs.
- The sign-off's mutant check gives the slice 25 or 26 of 30 on the same
  inputs (26 in the record run), which ``tb/pending`` holds as a ``tool:``
  row.
- The record run's idle-power check stopped on a fault of its script, which
  took the new balance buffer for a fifth slice. It passed on the same
  build once mended, but ``make signoff`` was not run again in full.
- ``make release`` was not run, because the top carries an open item.

Release 1.6
-----------

Release 1.6 mends six faults of the top's RTL (specification, "Release
1.6"): a step taken in the cycle in which the unit clocks stop, an overflow
of the pixel FIFO with legal frame timing, packets of an abandoned pass after
a fast re-enable, a read served behind a later write, and two reset races in
the register block. The slice is release 1.5's. The mends are the patches in
``eco/release_1_6/``, which ``make fix-sources`` applies after release 1.5's
to a copy in ``build/eco_1_6``. The largest is a pixel buffer of 64 words on
``clk`` behind the pixel FIFO, with 65 clock gates, which takes the top from
39,461 to 52,620 cells at synthesis.

Each fault has a case in the unit benches (``make fix-unit``), and each case
fails on release 1.5's copy (``make fix-unit-test``): the chip timing bench
``tests/unit/chip`` for the first three faults, and the register block's
bench and reset race check ``tests/unit/regs_order`` for the last three.
The backlog bench ``tests/chip_backlog`` fills the pixel buffer as the locked
testbench can't, and runs as an extra bench of the top's mutant draw.

The top is laid out again as ``hsr_top_fix`` with release 1.1's stages and
release 1.3's spare stage (``make layout-top-fix``), on release 1.1's
floorplan, around release 1.5's slices. The route stage ends with one more
repair round under the sign-off's 5% on-chip variation, since the buffer's
read paths and the gate enables cross the north band on long nets (floorplan,
"Release 1.6 top").

.. image:: images/hsr_top_fix.png
   :width: 600
   :alt: Routed top of release 1.6 with the pixel buffer's cells in green over the west two thirds of the north band and the register block in yellow

The picture (``make pictures-fix``) shows the routed top with the pixel
buffer's cells in green and the register block's in yellow.

=======================================  ================  ================
Figure (record run of ``3c2738b``)       Release 1.5       Release 1.6
=======================================  ================  ================
Top cells at synthesis                   39,752            52,611
Top scan flops                           10,204            16,753
Top placed utilization, placed / final   41.7% / ---       64.6% / 75.9%
Top setup / hold (sign-off)              +0.201 / +0.052   +0.277 / +0.004
Flat hold, shift at fast                 +0.033            +0.004
Top power (sign-off's own run)           154.39 mW         164.64 mW
Static IR drop, top                      0.586%            0.513%
``pix_clk`` insertion, slow              1.161 ns          0.745 ns
Full-load standard-cell power            117.60 mW         129.57 mW
Idle power                               8.88%             7.84%
=======================================  ================  ================

The whole record is in `Release 1.6 sign-off`__.

__ ../runs/release_1_6_signoff.rst

Open points of release 1.6:

- ``hsr_top_fix``'s mutant draw catches 25 of 30 (bar 26). The survivors are
  the merge's tag compare held true, a stage gate enable of one lane in
  slice 1, slice 0's clear marker held set and its reset stage in scan mode,
  which change no output in legal traffic or act in scan mode alone, and the
  pixel reset synchronizer's last stage held released, which no bench
  catches (``tb/pending``).
- The sign-off's mutant check gives the slice 25 or 26 of 30 on the same
  inputs, as its analysis sets ``in_col_x`` aside or not. ``tb/pending``
  holds it as a ``tool:`` row, and CI leaves the slice's mutants to ``make
  signoff``.
- The locked testbench's ``counters`` run fails at gate level from its third
  random start: none of its timed ``FRAME_COUNT`` writes meets the event in
  its own cycle. It was not traced (``tb/pending``).
- The final top is at 75.9% placed utilization against the floorplan
  check's 75% (``tb/pending``, ``make fix-floorplan-final``), after the
  route stage's derated repair round, and its sign-off hold is +0.004 ns at
  the fast corner.
- A padded short second line followed by the next frame within 64 pixel
  clocks of frame valid's fall could still overflow the pixel FIFO.
  Release 1.7 mends it.
- ``make release`` was not run, because both levels carry open items.

Release 1.5
-----------

Release 1.5 puts the divider stages, the row-queue entries and the result
value and tag registers of each slice on clock gates of their own, to lower
the standard-cell power at full load. Each slice gains 26 gates, so it holds
27 with its own. The function, the ports, the resets, the scan chains and the
top are those of release 1.4. The target is a full-load standard-cell power
of the whole design of at most 141.1 mW at the typical corner, against the
156.79 mW of release 1.4's record run, with idle power within 10% of the new
figure.

.. image:: images/hsr_slice_power.png
   :width: 300
   :alt: Release 1.5 slice with the flops of the divider stages, the row-queue
         entries and the result registers coloured by their gate, and each new
         gate in a box

The picture (``make pictures-power``) shows the routed slice with the divider
stages' data flops in green, the row-queue entries' flops in olive and the
result registers at the north edge, each new gate in a small box.

The gates, the flops that stay on the slice's gated clock and the rule at
the result ports are in the specification ("Power" and "Release 1.5"). The
interface description ("Slice ports") states the rule as the slice's
guarantee and gives where the top reads each result field. The RTL patch is
``eco/release_1_5/07_stage_gates.patch``, and ``make power-sources`` applies
it after release 1.4's patches to a copy in ``build/eco_1_5``. The activity
analysis that chose the groups, the estimate and the trial that left seven
more groups ungated are in `Slice activity at full load`__.

__ ../runs/slice_power.rst

The slice is laid out again from that copy as ``hsr_slice_power``
(``make layout-power``). Its floorplan takes release 1.1's band heights, so
the die, core, rows and memory places come out as released, and the pins
are fixed where release 1.3's slice has them. The placement, tree, routing
and spare stages are the released scripts. Release 1.4's top stands
unchanged around the new slices as ``hsr_top_power``, whose GDS is release
1.4's DEF merged with the new slice GDS.

=======================================  ================  ================
Figure (record run of ``dbb0ca8``)       Release 1.3/1.4   Release 1.5
=======================================  ================  ================
Slice cells at synthesis                 13,168            12,280
Slice utilization, floorplan / placed    60.9% / 65.6%     59.6% / 64.3%
Slice register mean at the tree, slow    1.973 ns          1.968 ns
Slice register mean at the tree, fast    0.982 ns          0.986 ns
Port register mean at the tree, slow     1.933 ns          1.921 ns
Slice setup / hold (sign-off)            +0.342 / +0.082   +0.579 / +0.087
Top hold (sign-off)                      +0.093            +0.052
Flat hold, shift at fast                 +0.062            +0.033
Slice power (sign-off's own run)         33.764 mW         23.394 mW
Full-load standard-cell power            156.79 mW         117.60 mW
Idle power                               6.66%             8.88%
=======================================  ================  ================

The whole record is in `Release 1.5 sign-off`__.

__ ../runs/release_1_5_signoff.rst

Open points of release 1.5:

- The LEF abstract keeps release 1.3's geometry byte for byte, but not its
  pins' antenna figures, which come from the slice's own wiring at each pin
  and change with any new routing (179 of 181 pins, ``make power-lef``).
  The top's antenna checks run again with the new figures and the strict
  deck on the merged GDS.
- ``hsr_top_power`` is SIGNOFF OPEN. Its frozen check refuses a start that
  equals the final layout, which release 1.5's top is by design, so the
  check and its goals stand in ``tb/pending`` as ``tool:`` rows, with
  ``make top-power-frozen`` in their place. Its mutant draw now reaches
  the slices' stage gates, and one survivor there changes no output of the
  chip (25 of 30, bar 26), listed in ``tb/pending`` as the locked
  testbench allows.
- The slice's mutant bar is met (26 of 30) with the port bench
  ``tests/slice_power/tb_slice_ports.sv`` as an extra bench. The release
  bars count the chip testbench alone, 24 of 30, so ``make release`` fails
  on the slice's mutants while the testbench is locked.
- Seven more register groups of 16 flops or more load in under half the
  full-load cycles and stay on the slice's gated clock, because gating them
  made the tree's register mean 0.1 to 0.3 ns later than release 1.3's
  (design review V2). The estimated saving left is 8.0 mW.
- The slice's tree mean meets its 0.02 ns bound in this layout, not by
  margin: the same netlist placed with 4 threads came out 0.036 ns (slow)
  and 0.063 ns (fast) late.
- Control mutant survivors 92 (a two-word push writing every entry) and 93
  (a row bit without reset) of the slice have no test.

Release 1.4
-----------

Release 1.4 mends a fault of the register reset as a metal-only fix on
release 1.3's final top. In releases 1.2 and 1.3 a register reset
(``cfg_rst_n``) that fell in the ``cfg_clk`` cycle after an executed
``FRAME_COUNT`` write cleared the 32 write-data flops (``u_regs.w_data``)
while the load strobe still acted. The reset then reached the ``clk``
counter through an untimed path, and each counter bit could take the written
bit or 0, or go metastable. The write data now has no reset. It is read only
after an executed write, keeps the written value through a register reset,
and ``FRAME_COUNT`` takes that value.

In the layout the 32 ``RESET_B`` pins leave their reset branches for four
free spare tie-high cells of release 1.3, 8 pins each. No cell is added,
removed, moved or resized, and fill stays. Five masks change (Metal1, Via1,
Metal2, Via2 and Metal3), and Via3 to TopMetal2 are release 1.3's.

.. image:: images/hsr_top_metal_registers.png
   :width: 90%
   :alt: Register block of release 1.4's top under the north edge, with the 32 write-data flops in green, the four spare tie-high cells and their nets in yellow and the reset branches that lost pins in cyan

The picture (``make pictures-metal``) shows the register block of the
metal-only top: the write-data flops in green, the four tie cells and their
nets in yellow, and the reset branches that lost pins in cyan.

Release 1.4 is signed off at commit ``44e8149``. ``make signoff`` from a
fresh clone with an empty build folder rebuilt releases 1.1 to 1.3 with their
``final.v`` MD5 sums unchanged and gave SIGNOFF PASS for
``hsr_slice_spares`` (31 checks), ``hsr_top_spares`` (33) and
``hsr_top_metal`` (33), with the metal-only top's base layers frozen and
every own check passing. ``make release`` (32, 34 and 34 checks) and ``make
handoff`` passed on the same build. The hand-off's top views come from
release 1.4 and the slice's from release 1.3. The record run gave these
figures for the metal-only top, beside release 1.3's top from the same run:

=============================  ====================  ====================
Figure                         ``hsr_top_spares``    ``hsr_top_metal``
=============================  ====================  ====================
setup slack                    +0.203 ns             +0.201 ns
hold slack                     +0.093 ns             +0.093 ns
power (sign-off workload)      195.95 mW             195.95 mW
cells at synthesis             39,824                39,752
cells added (goal)             952 (952)             4 (4)
nets rerouted (goal)           401 (450)             10 (10)
=============================  ====================  ====================

The four cells counted as added are the four tie cells that the fix
connects. The idle-power check among the run's own checks read 6.66% idle
power at the typical corner against 156.79 mW at full load.

The behaviour is in the specification ("Clocks, resets and modes" and "RTL
freeze") and in the interface description ("Registers", the last two meeting
cases), with release 1.2's text kept for that release. The patch and its unit
cases are described in `Release 1.4 patch`__. The stage and its picture are
in the floorplan document ("Metal-only fix (release 1.4)"), and the masks,
nets, tie cells and timing before and after in `Metal-only fix of release
1.4`__. The spares that the fix uses are named in the integration guide
("Spares in use"), and review finding S2 of release 1.3 with its run in the
design review ("Release 1.3 entries"). The sign-off configuration
``signoff/hsr_top_metal.toml`` includes the locked top limits unchanged.

__ ../eco/release_1_4/README.rst
__ ../runs/metal_eco.rst

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Does
   * - ``make metal-sources``, ``make unit-metal``
     - the release 1.4 copy (release 1.2's patches and ``eco/release_1_4/``) in
       ``build/eco_1_4``, and its unit case of a register reset in the cycle
       after a ``FRAME_COUNT`` write; ``make unit-metal-test`` runs the case on
       release 1.2's copy, where it must fail
   * - ``make unit-metal-x``, ``make xcheck-wdata``
     - the four-state checks that ``u_regs.w_data`` is unknown from reset until
       the first write, on the release 1.4 register block and on the routed
       metal-only top; ``make unit-metal-x-test`` and ``make xcheck-wdata-test``
       run them on release 1.2's copy and release 1.3's top, where they must
       fail
   * - ``make synth-metal``, ``make metal-top``, ``make gds-metal``
     - synthesis of release 1.4's copy, and the metal-only stage
       (``flow/top/metal.tcl``) on release 1.3's final top database, and its GDS
   * - ``make metal-layers``, ``make metal-changes``
     - the layers whose wiring changed against release 1.3, which must be Metal1
       to Metal3, Via1 and Via2 (``make metal-layers-test`` leaves Metal3 out of
       the allowed layers), and the cells and nets changed, which must be none
       and the ten expected
   * - ``make metal-timing``
     - recovery and removal on the six reset branches and the counter's load
       path, before and after, at slow and fast; ``make metal-timing-test``
       takes release 1.3's top for the fixed one
   * - ``make metal-signoff-scripts``
     - the own checks of the metal-only top: the above, the unit case, and
       release 1.2's checks with the spare slice and equivalence against release
       1.4's copy
   * - ``make pictures-metal``
     - the picture above

CI runs the synthesis of the patched copy and the metal-only stage on the
spare top, the change count, the layer check, the timing of the reset
branches before and after, the floorplan check with and without the list of
used spares, the equivalence of the metal-only top with the patched RTL, the
unit case on both copies and the four-state checks of the write data on the
register block and the routed top, each on its bad input as well.

Open points of release 1.4:

- The sign-off counts the four tie cells that the fix connects as added,
  because it leaves free tie cells out of its start as it leaves out fill,
  so the goal for cells added is exactly 4, not 0. ``make metal-changes``
  holds the stage to 0 cells added by name.
- A register reset at the ``cfg_clk`` edge that executes the write, rather
  than in the cycle after it, has no test. Read from the RTL, the write is
  then either taken or lost, and the counter keeps its count or takes the
  written value.
- The routed-top check of the write data covers a reset of both clocks'
  resets only, and a register reset alone is checked on the register
  block's RTL. The write data's two four-state checks came after ``44e8149``
  and ran in the CI run of commit ``2edb19b``, not among the release run's
  own checks.
- A 12 um piece of a trimmed reset branch on Metal4 (``net9587``) now ends
  open, and ``rebuffer4094`` and ``rebuffer4097`` drive no load. They stay so
  that Metal4 and the cells do not change.
- The mutant draw of the patched design leaves the same seven survivors as
  releases 1.2 and 1.3 (4 and 31 proved unreachable, 9 and 22 argued, 92,
  94 and 110 among the control mutants that the bar allows). None of them is
  in the register block.
- In the record run the spare slice caught 27 of 30 mutants, where release
  1.3's record run of the same slice read 28 of 30. Why the two runs differ
  was not looked into. Survivor 13 (``in_frame_start`` stuck at 1) is now
  caught by the slice's unit bench (fault ``slice_frame_start_stuck`` in
  ``make unit-test``), with a stimulus that the core never sends. Survivors
  10 and 16 change no output of the slice, as argued from the RTL in `Unit
  benches`__ ("Known gaps"), not proved.
- The stage's wire reader stops on junction and short opcodes and unusual
  via orientations, none of which occur on the six branches.
- ``make antenna-strict`` ran on release 1.1's GDS only.

__ ../tests/unit/README.rst

The run is recorded in `Release 1.4 sign-off`__.

__ ../runs/release_1_4_signoff.rst

Release 1.3
-----------

Release 1.3 puts clusters of spare cells into the signed-off layouts of both
levels, so that a later fix can be made on the metal layers alone. The
function does not change. Each cluster holds 13 gates (inverters, a buffer,
NAND, NOR, AOI, OAI, XOR, a mux and two scan flops with reset), the four
tie-low cells that hold their inputs, and two free tie-high and two free
tie-low cells. The clusters stand on a grid derived from the rule that no
logic cell is more than 250 um from a cluster: 22 in the slice, in the front
end, both lane bands and the east strip beside the memories, and 56 at the
top, in the north band and the west column. The stages (``make
spares-slice``, ``make spares-top``) work on release 1.1's final slice and
release 1.2's final top, lock every released cell, let only fill give way,
and route the tie nets incrementally. The spare slice's abstract is release
1.1's byte for byte.

.. image:: images/hsr_slice_spares.png
   :width: 30%
   :alt: Release 1.3's slice with its 22 spare clusters marked

.. image:: images/hsr_top_spares.png
   :width: 65%
   :alt: Release 1.3's top with its 56 spare clusters marked in the north band and the west column

Each cluster is marked by a box in both pictures (``make pictures-spares``),
widened so that it shows at the scale of the die.

Release 1.3 is signed off at commit ``8827b1d``. ``make signoff`` from a
fresh clone with an empty build folder rebuilt releases 1.1 and 1.2 with
their ``final.v`` MD5 sums unchanged and gave SIGNOFF PASS for
``hsr_slice_spares`` (31 checks) and ``hsr_top_spares`` (33), with every own
check passing. ``make release`` (32 and 34 checks) and ``make handoff``
passed on the same build, and the hand-off views came from release 1.3. The
record run gave these figures:

=============================  ====================  ====================
Figure                         ``hsr_slice_spares``  ``hsr_top_spares``
=============================  ====================  ====================
setup slack                    +0.342 ns             +0.203 ns
hold slack                     +0.082 ns             +0.093 ns
cells added (goal)             374 (374)             952 (952)
cells removed, moved, resized  0, 0, 0               0, 0, 0
nets rerouted (goal)           266 (300)             401 (450)
farthest cell from a cluster   173.1 um              215.9 um
=============================  ====================  ====================

The cluster, the grid and its derivation, the places where no cluster may
stand and both pictures are in the floorplan document ("Spare cells"). How
the chip team finds the spares and uses them in a metal-only fix is in the
integration guide ("Spare cells"), and review findings S1 to S3 and their
tests are in the design review ("Release 1.3 entries"). The estimate, the
figures before and after and what failed on the way are in `Spare cells of
release 1.3`__. The sign-off configurations ``signoff/hsr_slice_spares.toml``
and ``signoff/hsr_top_spares.toml`` include the locked limits of their level
unchanged.

__ ../runs/spare_cells.rst

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Does
   * - ``make spares-slice``, ``make spares-top``, ``make gds-spares``
     - the spare stages on release 1.1's final slice and release 1.2's final
       top, and their GDS
   * - ``make views-spares-slice``, ``make spares-slice-lef``
     - the spare slice's views, and its abstract against release 1.1's
   * - ``make spare-changes``
     - holds each spare layout to its start: every added cell a spare, none
       removed, moved or changed; ``make spare-changes-test`` feeds it release
       1.2's change
   * - ``make spare-signoff-scripts``
     - the own checks on both spare levels: release 1.2's checks on the spare
       top with the spare slice, the slice's floorplan and clock checks, the
       abstract and the change count
   * - ``make spare-s1-test``, ``make spare-distance-test``
     - the spare checks' bad inputs: an unchained or unclocked flop that is not
       a spare, and a layout with one cluster removed
   * - ``make pictures-spares``
     - the pictures above

CI runs both spare stages, compares the released ``final.v`` files with
their records, and runs the change count, the spare items of the floorplan
check at both levels with the test that removes a cluster, and the S1 tests
of the scan trace, floorplan check, flat timing and slice clock report.

Open points of release 1.3:

- The spare checks of placement were seen to fail on memory halos, port
  register spans and every cluster item, but never on an obstruction, a
  channel between slices, the PHY keep-out or a capture register span.
- The spare slice's Liberty views are not compared with release 1.1's.
- The stricter antenna deck ran on release 1.1's GDS only.
- The project's own checks leave spare flops out by name, so a fix that
  puts a spare flop to use must rename it or extend those checks.
- Release 1.2's open points stand for releases 1.2 and 1.3, among them the
  register reset in the cycle after a ``FRAME_COUNT`` write, which release
  1.4 mends.

The run is recorded in `Release 1.3 sign-off`__.

__ ../runs/release_1_3_signoff.rst

Release 1.2
-----------

Release 1.2 mends two faults of the register map as a functional ECO on
release 1.1's layout. ``FRAME_COUNT`` saturated at 65,535, which a scan
reaches 0.71 s after it starts. It is now 32 bits, wraps, and a write loads
it. The other four counters could be cleared only by ``rst_n``, which also
drops the scan, and a write now clears each of them alone. These writes and a
``LANE_ERRORS[k]`` write are answered SLVERR while the core is in reset. The
frozen design still builds release 1.1, and the change is a patch set in
``eco/`` and a stage on release 1.1's final top database (``make eco-top``).

.. image:: images/hsr_top_eco_routed.png
   :width: 90%
   :alt: Release 1.2's routed top with the cells that the counter ECO added marked in green at the north edge

.. image:: images/hsr_top_eco_registers.png
   :width: 90%
   :alt: The register block's part of the north band in release 1.2, with the ECO's new cells in green

The pictures (``make pictures-eco``) show the ECO's top and its register
block with the new cells marked. They fill gaps in the register block's part
of the north band, and no released cell moved.

Release 1.2 is signed off at commit ``0a3f2da``. ``make signoff`` from a
fresh clone with an empty build folder gave SIGNOFF PASS for ``hsr_slice``
(30 checks), ``hsr_top`` (32, release 1.1 rebuilt with ``final.v``
unchanged) and ``hsr_top_eco`` (33), with every own check passing. ``make
release`` (31, 33 and 34 checks) and ``make handoff`` passed on the same
build, and the hand-off's top views came from the ECO's top. The record run
gave these figures for the ECO's top:

====================================  ==============  ===============
Figure                                ECO's top       Release 1.1 top
====================================  ==============  ===============
setup, func, slow                     +0.203 ns       +1.178 ns
hold, func, fast                      +0.094 ns       +0.094 ns
hold, shift, fast                     +0.093 ns       +0.085 ns
cells at synthesis                    39,824          39,452
cells added, removed, moved           592, 245, 0
nets rerouted                         1,210
idle power, typical                   6.66%           6.59%
full-load standard-cell power         156.76 mW       156.63 mW
====================================  ==============  ===============

The release 1.1 column of the last two rows comes from release 1.1's record
run.

The behaviour is in the specification ("RTL freeze") and the interface
description ("Registers", the meeting cases and the refusals), with release
1.1's beside it. Review findings E1 to E3 and their tests are in the design
review ("Release 1.2 entries"). The patches and the twelfth testbench run
``counters`` are described in `Release 1.2 patches`__, and the unit bench of
the patched register block in `Counter unit bench`__. The ECO's place in the
floorplan is in the floorplan document ("Release 1.2 counter ECO"), and its
estimate, trials and timing in `Counter ECO on release 1.1's top`__. The
ECO's sign-off configuration ``signoff/hsr_top_eco.toml`` includes the locked
top limits unchanged and the frozen table ``signoff/hsr_top_eco.frozen.toml``
that ``make eco-frozen`` writes from the stage's change report.

__ ../eco/README.rst
__ ../eco/unit/README.rst
__ ../runs/eco_counters.rst

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Does
   * - ``make eco-sources``
     - copies the sources to ``build/eco``, applies the release 1.2 patches and
       generates the ``counters`` cases
   * - ``make synth-eco``, ``make eco-plan``
     - synthesizes the patched top, and plans the netlist change against release
       1.1's layout (``scripts/eco_netlist.py``)
   * - ``make eco-top``, ``make gds-eco``
     - the counter ECO stage on release 1.1's final top database, and its GDS
   * - ``make eco-frozen``
     - writes the ECO sign-off's frozen table from the stage's change report
   * - ``make eco-checks``
     - the project's own checks again on the ECO's top, each in
       ``build/eco_checks/``, with equivalence against the patched RTL
   * - ``make eco-clock-report``
     - each new clock leaf's sinks against its sibling leaves' at slow and fast;
       ``make eco-clock-report-test`` narrows the window to 10 ps
   * - ``make unit-eco``
     - the unit bench of the patched register block; ``make unit-eco-test``
       feeds it five faults
   * - ``make pictures-eco``
     - the pictures above

CI runs the sign-off function checks on the patched design beside the
layout, the ECO stage on the routed top, the equivalence of the ECO's routed
netlist with the patched RTL, the scan shift and four-state check of the
ECO's top, the new clock leaves' report, and the counter unit bench with its
faults.

Open points of release 1.2:

- A register reset (``cfg_rst_n``) that falls in the cycle after a
  ``FRAME_COUNT`` write clears the write data while the load strobe still
  acts, so the counter loads 0. The asynchronous reset then reaches the
  ``clk`` counter through the write data, and no check times that path.
  This holds for releases 1.2 and 1.3, and release 1.4 mends it.
- The ECO's mutant draw places no mutant in the new counter logic, so the
  mutant bar says nothing about it. The ``counters`` run and the unit
  bench's five faults stand in. The top testbench can't tell the two ``clk``
  cycles of a strobe apart and sees saturation and drop events only in
  bursts, so the cycle-exact cases (a clear against an event in each cycle,
  saturation, the first cycle after a core reset) rest on the unit bench,
  at the register block's ports.
- The new 32-bit increment is a ripple chain and is now the top's worst
  setup path at slow.
- The strict antenna check (``make antenna-strict``) runs on release 1.1's
  GDS, not on the ECO's. The sign-off's antenna check passed on the ECO.
- The ECO's idle-power windows are placed by the RTL run of the project's
  own bench, since the ECO leaves the frame timing unchanged.

The run is recorded in `Release 1.2 sign-off`__.

__ ../runs/release_1_2_signoff.rst

Release 1.1
-----------

Release 1.1 puts the top's north-band pipeline and lane checks on clock
gates, for idle power (specification, "Power" and "RTL freeze"). The
function, the ports, the slice and the outlines are those of release 1.0,
and the outlines are fixed from this release on.

.. image:: images/hsr_top_placed.png
   :width: 65%
   :alt: Release 1.1's placed top

.. image:: images/hsr_top_routed.png
   :width: 65%
   :alt: Release 1.1's routed top, with the four slices, the west column's memories and the PHY

Both pictures are drawn from release 1.1's top layout (``make pictures`` and
``make doc/images/hsr_top_routed.png``), which releases 1.2 to 1.4 build on.

Release 1.1 is commit ``38feb20``. Its design, constraints and layout are
those of commit ``5df8d35``, whose run missed the top's mutant bar at 25 of
30. The commits after ``5df8d35`` add the clock gate checks, the testbench
runs ``flush_edge`` and ``scan_end_stall``, which catch survivor 26, and the
proofs of survivors 4 and 31 (``make mutant-proofs``). ``make signoff`` in a
fresh clone of ``38feb20`` gave SIGNOFF PASS for ``hsr_slice`` (30 checks)
and ``hsr_top`` (32), ``make release`` 31 and 33, and ``make handoff`` wrote
and read back the 29 hand-off views. Both ``final.v`` files kept the MD5 sums
of the run of ``5df8d35``. The commits after ``38feb20`` add the unit
benches to ``make signoff`` and CI (``make unit``) and the group enable step
to ``make bus-exact``, and change no design, constraint or layout file. Both
passed on the release clone afterwards.

The record run gave these figures, beside release 1.0's record run:

======================================  ===================  ===================
Figure                                  Release 1.0          Release 1.1
======================================  ===================  ===================
idle power, typical (judged)            14.07%               6.59%
full-load standard-cell power, typical  159.55 mW            156.63 mW
top power, sign-off workload, typical   202.9 mW             195.8 mW
top setup, func, slow                   +0.599 ns            +1.178 ns
``pix_clk`` insertion, slow             0.742 of 0.907 ns    1.161 of 1.473 ns
top mutants, all and control            26 of 30, 17 of 20   26 of 30, 17 of 20
======================================  ===================  ===================

The top's pixel tree came out 0.42 ns longer at the slow corner than in
release 1.0, because placement moved the pixel FIFO to the north band, and
the capture keeps its hold margin through 112 delay cells on the PHY data
inputs (`Pixel clock insertion`__). The change and the new gates are in the
specification ("Power", "RTL freeze"), review findings P1 to P4 with their
tests in the design review ("Release 1.1 entries"), the idle figures by
share in `Idle power of the routed top`__, and the mutant survivors in
`Mutation test survivors at the top`__.

__ ../runs/pixel_clock.rst
__ ../runs/idle_power.rst
__ ../runs/mutants_top.rst

The run is recorded in `Release 1.1 sign-off`__.

__ ../runs/release_1_1_signoff.rst

Release 1.0
-----------

Release 1.0 is commit ``28a13a5``, the first signed-off design. ``make
signoff`` and ``make release`` in a fresh clone with an empty build folder
rebuilt both levels from the RTL to GDS and gave SIGNOFF PASS for
``hsr_slice`` (29 checks, 30 in the release run) and ``hsr_top`` (31, 32 in
the release run), with nothing in ``signoff/pending``. ``make handoff`` in
the same clone wrote the 29 hand-off views and read every one back. The
record run gave these figures:

=========================================  ===================================================
Figure                                     Release 1.0
=========================================  ===================================================
slice setup and hold                       +0.345 ns (port-budget paths), +0.082 ns
top setup and hold                         +0.599 ns (func, slow), +0.059 ns (shift, fast)
idle power, typical (judged)               14.07% (22.45 of 159.55 mW)
top power, sign-off workload, typical      202.9 mW
top die area and width over height         8,735,280 um2, 1.9991
top coverage, lines and branches           98.66%, 96.64%
top mutants, all and control               26 of 30, 17 of 20
=========================================  ===================================================

An earlier clean build of commit ``dd70c3d`` passed both sign-off runs but
failed flat timing in shift, where ``cfg_rst_n`` missed its removal check at
the register domain's reset synchronizer. In scan mode the register domain's
clock is now taken only from core tree nets whose driver has a strength of 4
or more.

.. image:: images/hsr_slice_placed.png
   :width: 30%
   :alt: The slice after its first placement

.. image:: images/hsr_slice_routed.png
   :width: 30%
   :alt: The slice after its first routing

The slice pictures are drawn from the slice's first placement and first
routing. The slice's RTL and routing script changed after them and before
the release, so they are not pictures of the signed-off slice layout, and
no picture of release 1.0's top is kept.

Not checked in release 1.0: density (the kit's deck ran without its density
rules and the block carries no fill), the PHY inside its cell, which has no
layout, and several meeting cases of the interface description that no
testbench run exercised.

The run is recorded in `Release sign-off`__.

__ ../runs/release_signoff.rst
