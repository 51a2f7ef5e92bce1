# Orographic-HSR

Orographic-HSR is the spectral cube reconstructor of a linear-variable-filter
hyperspectral imager, built in IHP SG13G2 at 128 MHz. It takes eight lanes of
12-bit pixels from the sensor's receive PHY, estimates the motion between
frames, splits every pixel bilinearly onto the scene grid, accumulates a
weighted mean for each scene column, row and band in SRAM, and streams each
finished scene column out on AXI4-Stream. Software controls it over
AXI4-Lite. The top level `hsr_top` holds four hardened slices `hsr_slice`,
four of the 24 SRAMs and the receive PHY as a black box.

<img src="doc/images/hsr_top_metal_registers.png" width="600" alt="Register block of release 1.4's top under the north edge: the 32 write-data flops in green, the four spare tie-high cells and their nets in yellow, the reset branches that lost pins in cyan">

Release 1.4 mends a fault of the register reset as a metal-only fix on
release 1.3's final top. A register reset (`cfg_rst_n`) that fell in the
`cfg_clk` cycle after an executed `FRAME_COUNT` write cleared the 32
write-data flops (`u_regs.w_data`) while the load strobe still acted, so
the reset reached the `clk` counter through an untimed path, and each
counter bit could take the written bit, 0, or go metastable. The write data
now has no reset. It is read only after an executed write, keeps the
written value through a register reset, and `FRAME_COUNT` takes that value.
In the layout the 32 `RESET_B` pins leave their reset branches and go to
four free spare tie-high cells of release 1.3, 8 pins each. No cell is
added, removed, moved or resized, fill stays, and five masks change:
Metal1, Via1, Metal2, Via2 and Metal3. Via3 to TopMetal2 are release 1.3's.
Release 1.4 is signed off at commit `44e8149`: `make signoff` from a fresh
clone with an empty build folder rebuilt releases 1.1 to 1.3 with their
`final.v` MD5 sums unchanged and gave **SIGNOFF PASS for
`hsr_slice_spares`, `hsr_top_spares` and `hsr_top_metal`**, with the
metal-only top's base layers frozen and every own check passing, and
`make release` and `make handoff` passed on the same build
(`runs/release_1_4_signoff.rst`). The hand-off's top views come from
release 1.4, the slice's from release 1.3.

## Targets and results

Every figure below comes from the release 1.4 run of commit `44e8149`
(`runs/release_1_4_signoff.rst`): the top's figures are those of
`hsr_top_metal`, the slice's those of `hsr_slice_spares`, which release
1.4 reuses. The write data's four-state checks, which came after that
commit, are from the CI run of commit `2edb19b` on the same metal-only
netlist. The sign-off figures are also in `runs/signoff.csv`, and the
fix's own figures, before and after, in `runs/metal_eco.rst`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS for `hsr_slice_spares` (31 checks), `hsr_top_spares` (33) and `hsr_top_metal` (33) in the record run; release bars passed at all three |
| Releases 1.1 to 1.3 rebuilt | `final.v` MD5 as recorded | all five as recorded (`runs/released_md5.tsv`); the metal-only top's is `b5f317d6...` |
| Metal-only fix: frozen start | release 1.3's final top | base layers (cells, places, fill), ports, pins, pin order, outline and Via3 to TopMetal2 held, 13 of 13 |
| Metal-only fix: masks changed | Metal1 to Metal3 and their vias | Metal1, Via1, Metal2, Via2 and Metal3, on 10 nets |
| Metal-only fix: cells | none added, removed, moved or resized | 0 by name; the sign-off counts the 4 tie cells used as added (goal exactly 4), 0 removed, moved, resized |
| Metal-only fix: nets rerouted | estimate 10 | 10 (the six reset branches and four tie nets) |
| Write-data reset pins | on spare tie-high cells, no recovery or removal check | all 32, 8 a tie cell, untimed at slow and fast; the other reset branches' recovery and removal positive before and after |
| Slice setup and hold | positive slack | setup +0.342 ns on its port-budget paths, hold +0.082 ns |
| Top setup and hold, both modes | positive slack | setup +0.201 ns (func, slow); hold +0.093 ns |
| Flat timing across both levels and the PHY | positive slack | setup +0.200 ns (func, slow); hold +0.082 ns (func, fast), +0.062 ns (shift, fast) |
| Pixel capture hold, flat | at least 0.1 ns at slow and fast | +0.497 ns (slow), +0.633 ns (fast), from the clock report |
| Pixel clock insertion | within the capture's budget | 1.161 ns against 1.473 ns (slow) |
| Static IR drop, core | 1.5% a level | slice 0.069%, top 0.596% |
| Static drop, `VDDRX` and `VSSRX` route | 18 mV (1.5%) at 10 mA | 1.42 mV and 6.73 mV |
| Idle power, typical corner | 10% | 6.66% of full-load standard-cell power |
| Full-load standard-cell power, typical | at most 159.55 mW | 156.79 mW |
| Frame rate | 1,088 pixel clocks a frame | 1,088 |
| Die area and shape, top | at most 8,735,300 um2, width over height 1.99 to 2.01 | 8,735,280.0 um2 (4,178.88 x 2,090.34 um), 1.9991, release 1.1's outline |
| Cells at synthesis | top 64,000 | 39,752 (the sign-off's synthesis of release 1.4's copy) |
| Testbench coverage | 90% of lines and branches | top 98.686% and 96.719%; slice 100% and 100% |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; slice 27 of 30 and 20 of 20 |
| DRC and LVS | clean | both levels clean (kit decks, PHY a black box, density not checked) |
| Scan shift | every chain | 8 chains holding all 25,747 scan flops of the top, 2 of the slice |
| Four-state checks | no unknown control output; `w_data` unknown until the first write | release 1.4's patched RTL and the routed metal-only top pass both; release 1.2's copy and release 1.3's top fail the second, as they must |
| Register reset after a `FRAME_COUNT` write | the written value | the written value at all four reset points of the unit case; release 1.2's RTL fails it |
| Clock gates (review P1, P2) | as release 1.1 | lane checks, bus pipeline and routed active lead pass |
| Spares | grid from the 250 um rule | farthest logic cell 215.9 um from a cluster; 4 of the top's 112 free tie-high cells in use |

## Release 1.4

Release 1.4 is commit `44e8149`. The behaviour is in the specification and
the interface description ("Release 1.4"), with release 1.2's text kept
for that release; the RTL patch and its unit cases are in
`eco/release_1_4/` (`eco/release_1_4/README.rst`), after release 1.2's five
and in a copy of its own (`make metal-sources`, `build/eco_1_4`), so `make`
still rebuilds releases 1.2 and 1.3 exactly. The stage is
`flow/top/metal.tcl` (`make metal-top`) on release 1.3's final top database,
with its picture in the floorplan document ("Metal-only fix (release
1.4)"); the masks, the nets, the tie cells and their loads and the timing
before and after are in `runs/metal_eco.rst`; the spares that the fix uses
are named in `doc/integration.rst` ("Spares in use"); review finding S2 of
release 1.3 and its run are in `doc/design_review.rst`; and the release run
is in `runs/release_1_4_signoff.rst`. The sign-off configuration is
`signoff/hsr_top_metal.toml`, which includes the locked top limits
unchanged.

`make signoff` signs off the newest release, 1.4. `make signoff
SIGNOFF_RELEASE=1.3` (or `1.2`, `1.1`) signs off an earlier release's levels
with its own checks; `make release` follows the same variable.

Open points of release 1.4:

- The sign-off counts the four tie cells that the fix connects as added,
  because it leaves free tie cells out of its start as it leaves out fill,
  so the goal for cells added is exactly 4, not 0. `make metal-changes`
  holds the stage to 0 cells added by name.
- A register reset at the `cfg_clk` edge that executes the write, rather
  than in the cycle after it, has no test. Read from the RTL, the write is
  then either taken or lost, and the counter keeps its count or takes the
  written value (`runs/metal_eco.rst`).
- The routed-top check of the write data covers a reset of both clocks'
  resets only; a register reset alone is checked on the register block's
  RTL. The write data's two four-state checks came after `44e8149` and run
  in CI, not among the release run's own checks.
- A 12 um piece of a trimmed reset branch on Metal4 (`net9587`) now ends
  open, and `rebuffer4094` and `rebuffer4097` drive no load; they stay so
  that Metal4 and the cells do not change.
- The mutant draw of the patched design leaves the same seven survivors as
  releases 1.2 and 1.3 (4 and 31 proved unreachable, 9 and 22 argued, 92,
  94 and 110 among the control mutants that the bar allows); none of them
  is in the register block.
- In this run the spare slice caught 27 of 30 mutants, where release
  1.3's record run of the same slice read 28 of 30; why the two runs
  differ was not looked into. Survivor 13 (`in_frame_start` stuck at 1)
  is now caught by the slice's unit bench (fault
  `slice_frame_start_stuck` in `make unit-test`), with a stimulus that the
  core never sends. Survivors 10 and 16 change no output of the slice, as
  argued from the RTL in `tests/unit/README.rst`, not proved.
- The stage's wire reader stops on junction and short opcodes and unusual
  via orientations, none of which occur on the six branches.

## Release 1.3

Release 1.3 puts clusters of spare cells into the signed-off layouts of both
levels, so that a later fix can be made on the metal layers alone. The
function does not change. Each cluster holds 13 gates (inverters, a buffer,
NAND, NOR, AOI, OAI, XOR, a mux and two scan flops with reset), the four
tie-low cells that hold their inputs, and two free tie-high and two free
tie-low cells. The clusters stand on a grid derived from the rule that no
logic cell is more than 250 um from a cluster: 22 in the slice, in the front
end, both lane bands and the east strip beside the memories, and 56 at the
top, in the north band and the west column. The stages (`make spares-slice`,
`make spares-top`) work on release 1.1's final slice and release 1.2's final
top, lock every released cell, let only fill give way, and route the tie
nets incrementally; the spare slice's abstract is release 1.1's byte for
byte. Release 1.3 is signed off at commit `8827b1d`: `make signoff` from a
fresh clone with an empty build folder rebuilt releases 1.1 and 1.2 with
their `final.v` MD5 sums unchanged and gave **SIGNOFF PASS for
`hsr_slice_spares` and `hsr_top_spares`**, with every own check passing,
and `make release` and `make handoff` passed on the same build
(`runs/release_1_3_signoff.rst`). Its hand-off views came from release 1.3.

The cluster, the grid and its derivation, the places where no cluster may
stand and both pictures are in `doc/floorplan.rst` ("Spare cells"); how the chip team finds the spares and
uses them in a metal-only fix is in `doc/integration.rst` ("Spare cells");
the review findings S1 to S3 and their tests are in `doc/design_review.rst`
("Release 1.3 entries"); the estimate, the figures before and after and
what failed on the way are in `runs/spare_cells.rst`; and the release run
is in `runs/release_1_3_signoff.rst`. The sign-off configurations are
`signoff/hsr_slice_spares.toml` and `signoff/hsr_top_spares.toml`, which
include the locked limits of their level unchanged.

Open points of release 1.3:

- The spare checks of placement were seen to fail on memory halos, port
  register spans and every cluster item, but never on an obstruction, a
  channel between slices, the PHY keep-out or a capture register span.
- The spare slice's Liberty views are not compared with release 1.1's.
- The stricter antenna deck ran on release 1.1's GDS only.
- The project's own checks leave spare flops out by name, so a fix that
  puts a spare flop to use must rename it or extend those checks.
- Release 1.2's open points stand for releases 1.2 and 1.3, among them
  the register reset in the cycle after a `FRAME_COUNT` write, which
  release 1.4 mends.

## Release 1.2

Release 1.2 mends two faults of the register map as a functional ECO on
release 1.1's layout. `FRAME_COUNT` saturated at 65,535, which a scan
reaches 0.71 s after it starts; it is now 32 bits, wraps, and a write loads
it. The other four counters could be cleared only by `rst_n`, which also
drops the scan; a write now clears each of them alone. These writes and a
`LANE_ERRORS[k]` write are answered SLVERR while the core is in reset. The
frozen design in `rtl/`, `tb/`, `tests/cases/` and `constraints/` still
builds release 1.1; the change is a patch set in `eco/` and a stage on
release 1.1's final top database (`make eco-top`). Release 1.2 is signed
off at commit `0a3f2da`: `make signoff` from a fresh clone with an empty
build folder gave **SIGNOFF PASS for `hsr_slice`, `hsr_top` (release 1.1,
rebuilt with `final.v` unchanged) and `hsr_top_eco`**, with every own check
passing, and `make release` and `make handoff` passed on the same build
(`runs/release_1_2_signoff.rst`, which also holds its figures). Its
hand-off views came from the ECO's top.

The behaviour is in the specification
("RTL freeze") and the interface description ("Registers", the meeting
cases and the refusals), with release 1.1's beside it. The review findings
E1 to E3 and their tests are in `doc/design_review.rst`; the patches and the
twelfth testbench run `counters` in `eco/README.rst`; the unit bench of the
patched register block in `eco/unit/README.rst`; the ECO's place in the
floorplan in `doc/floorplan.rst` ("Release 1.2 counter ECO",
`doc/images/hsr_top_eco_registers.png`); the ECO's estimate, trials and
timing in `runs/eco_counters.rst`; and the release run in
`runs/release_1_2_signoff.rst`. The ECO's sign-off configuration is
`signoff/hsr_top_eco.toml`, which includes the locked top limits unchanged
and the frozen table `signoff/hsr_top_eco.frozen.toml` that `make
eco-frozen` writes from the stage's change report.

## Release 1.1

Release 1.1 is commit `38feb20`. The change, its reason and the new gates
are in the specification ("Power", "RTL freeze"), the review findings P1 to
P4 with their tests in `doc/design_review.rst`, the idle figures by share in
`runs/idle_power.rst`, and the runs in `runs/release_1_1_signoff.rst`. Its
design, constraints and layout are those of commit `5df8d35`, whose run
missed the top's mutant bar at 25 of 30. The commits after `5df8d35` add
the clock gate checks, the testbench runs `flush_edge` and `scan_end_stall`,
which catch survivor 26, and the proofs of survivors 4 and 31 (`make
mutant-proofs`, `runs/mutants_top.rst`). `make handoff` wrote and read back
the 29 hand-off views in the release clone. The commits after `38feb20` add
the unit benches to `make signoff` and CI (`make unit`) and the group enable
step to `make bus-exact`, and change no design, constraint or layout file.
Both passed on the release clone afterwards.

## Release 1.0

Release 1.0 is commit `28a13a5`, signed off at both levels by `make signoff`
and `make release` in a fresh clone with an empty build folder
(`runs/release_signoff.rst`), with nothing in `signoff/pending`. It is
rebuilt by checking out that commit and running the same targets.

The hand-off views come from `make handoff`, which builds them from a clean
checkout into `build/handoff/` and reads every one back: GDS, LEF abstract,
Liberty at three corners, the routed netlist with scan, SPEF for each
extraction corner and an SDC for each mode at both levels, the PHY's views,
the slice budgets and `build/handoff/manifest.csv`, which names the commit
and the run behind each view. The chip team's guide to them is
`doc/integration.rst`. Nothing that `make handoff` writes is committed.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the behaviour: data order, units, memories, motion, finishing, flush, clocks and resets, power, size, the frozen outline |
| `doc/interface.rst` | ports, registers, AXI4-Stream packets, PHY pins, slice ports, and the outcome wherever requests meet |
| `doc/floorplan.rst` | outlines, bands, keep-outs, grids, PHY rails, clock trees, scan chains and the ECO, derived from the netlists |
| `doc/integration.rst` | the block as the chip sees it: outline, pins, supplies, clocks, resets, scan, fill, estimates and hand-off views |
| `doc/design_review.rst` | the review findings and the run that covers each |
| `tb/README.rst` | the testbench runs and the deliberate faults it must catch |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building and testing

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and
the IHP SG13G2 PDK under `$PDK_ROOT`. The test command is

    make ci

which runs the sign-off command's lock, design, testbench, coverage and mutant
checks at both levels, the reference model's tests, the four-state reset
check, synthesis, floorplan, placement, clock trees, detailed routing and the
top's ECO stage at full size, the floorplan check (with its bad-input test),
the early sign-off checks on both placed layouts, the equivalence of the
routed netlists with the RTL, the PHY rail drop and the four-state check of
the routed netlists (each with its bad-input test), and the scan shift
simulation through every chain (with its bad-netlist test), and the clock
gate checks on the RTL (lane checks, active lead and bus pipeline, each with
its faults), the mutant proofs with their bad inputs, and the unit benches
with a fault for each. For release 1.2 it also runs the same sign-off
function checks on the patched design beside the layout, the ECO stage on
the routed top, the equivalence of the ECO's routed netlist with the patched
RTL, the scan shift and four-state check of the ECO's top, the new clock
leaves' report, and the counter unit bench with its faults. For release 1.3
it runs both spare stages, compares the released `final.v` files with their
records, and runs the change count, the spare items of the floorplan check
at both levels with the test that removes a cluster, and the S1 tests of the
scan trace, floorplan check, flat timing and slice clock report, beside the
ECO's checks. For release 1.4 it runs the synthesis of the patched copy and
the metal-only stage on the spare top, the change count, the layer check
with its bad input, the timing of the reset branches before and after with
its bad input, the floorplan check with and without the list of used spares,
the equivalence of the metal-only top with the patched RTL, the unit case
of the register reset against the `FRAME_COUNT` load on both copies, and the
four-state checks of the write data on the register block and the routed
top, each on its bad input as well. `.ci/run`
installs what it needs and calls it. The tools that run each step are
listed in `tools/README.rst`.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesizes the slice, then the top |
| `make layout` | floorplan, placement and views of the slice, then the top |
| `make cts-top route-top gds-top` | clock trees, routing, the ECO stage and GDS of the top, on the routed slice |
| `make flat-timing` | times the top flat with every slice's netlist and parasitics, both corners and modes (`runs/flat_timing.rst`); `make flat-timing-test` feeds it bad inputs |
| `make clock-report-top` | insertion and skew of the top clocks and of each gated branch at the slow and fast corners, and the pixel tree against the capture's hold budget |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make xcheck-routed` | the same on the routed slice and the routed top with four routed slices; `make xcheck-routed-selftest` feeds it unreset flops |
| `make phy-rails` | static drop of `VDDRX` and `VSSRX` from the routed top's shapes and the kit's resistances; `make phy-rails-test` feeds it bad routes |
| `make scan-sim` | shifts a pattern through every scan chain of both placed levels (`tests/scan/README.rst`) |
| `make idle-power` | runs the workload on the routed netlists, requires every clock gate shut in the idle window, and holds idle against full-load standard-cell power at the typical corner (10%) and full load to release 1.0's 159.55 mW; reports the slow corner (`runs/idle_power.rst`); `make idle-power-test` feeds it bad inputs |
| `make lane-checks` | the lane checks' unit bench with their gate: a clear while the gate is shut, and the 8-cycle tail (review P1); `make lane-checks-test` feeds it two faults |
| `make active-lead` | the cycles by which `active` leads the first step at every slice port after each idle stretch, on the RTL (review P2); `make active-lead-routed` on the routed netlists; `make active-lead-test` feeds it one and two extra enable registers |
| `make bus-exact` | every cycle of every bench run, the gated bus pipeline against the ungated one's relation, and each group's gate enable against the group west of it one cycle earlier; `make bus-exact-test` feeds it short holds and all groups on group 0's enable |
| `make unit` | the unit benches of the I/O units, the core, the motion unit and the slice (`tests/unit/README.rst`); `make unit-test` feeds each bench a fault |
| `make mutant-proofs` | proves the top's mutants 4 and 31 unreachable, each beside a reachable mutant that must be refuted (`tests/formal/README.rst`) |
| `make antenna-strict` | the kit's antenna deck without diode credit on the top's GDS, failing on any marker; `make antenna-strict-test` checks the marker count |
| `make eco-sources` | copies the sources to `build/eco`, applies the release 1.2 patches in `eco/` and generates the `counters` cases |
| `make synth-eco`, `make eco-plan` | synthesizes the patched top, and plans the netlist change against release 1.1's layout (`scripts/eco_netlist.py`) |
| `make eco-top gds-eco` | the counter ECO stage on release 1.1's final top database, and its GDS (`doc/floorplan.rst`, `runs/eco_counters.rst`) |
| `make eco-frozen` | writes the ECO sign-off's frozen table from the stage's change report |
| `make eco-checks` | the own checks above again on the ECO's top, each in `build/eco_checks/`, with equivalence against the patched RTL |
| `make eco-clock-report` | each new clock leaf's sinks against its sibling leaves' at slow and fast; `make eco-clock-report-test` narrows the window to 10 ps |
| `make unit-eco` | the unit bench of the patched register block; `make unit-eco-test` feeds it five faults |
| `make pictures-eco` | the ECO's top with its new cells marked |
| `make spares-slice spares-top gds-spares` | the spare stages on release 1.1's final slice and release 1.2's final top, and their GDS (`doc/floorplan.rst`, `runs/spare_cells.rst`); `make views-spares-slice` and `make spares-slice-lef` write the spare slice's views and compare its abstract with release 1.1's |
| `make spare-changes` | holds each spare layout to its start: every added cell a spare, none removed, moved or changed; `make spare-changes-test` feeds it release 1.2's change |
| `make spare-signoff-scripts` | the own checks on both spare levels: the ECO's checks on the spare top with the spare slice, the slice's floorplan and clock checks, the abstract and the change count |
| `make spare-s1-test`, `make spare-distance-test` | the spare checks' bad inputs: an unchained or unclocked flop that is not a spare, and a layout with one cluster removed |
| `make pictures-spares` | both spare layouts with their clusters marked |
| `make released-md5` | the released `final.v` files against `runs/released_md5.tsv`; `make released-md5-test` feeds it a changed record |
| `make metal-sources`, `make unit-metal` | the release 1.4 copy (release 1.2's patches and `eco/release_1_4/`), and its unit case of a register reset in the cycle after a `FRAME_COUNT` write; `make unit-metal-test` runs the case on release 1.2's copy, where it must fail |
| `make unit-metal-x`, `make xcheck-wdata` | the four-state checks that `u_regs.w_data` is unknown from reset until the first write, on the release 1.4 register block and on the routed metal-only top; `make unit-metal-x-test` and `make xcheck-wdata-test` run them on release 1.2's copy and release 1.3's top, where they must fail |
| `make synth-metal`, `make metal-top gds-metal` | synthesizes release 1.4's copy, and runs the metal-only stage on release 1.3's final top database and its GDS (`doc/floorplan.rst`, `runs/metal_eco.rst`) |
| `make metal-layers`, `make metal-changes` | the layers whose wiring changed against release 1.3, which must be Metal1 to Metal3, Via1 and Via2 (`make metal-layers-test` leaves Metal3 out of the allowed layers), and the cells and nets changed, which must be none and the ten expected |
| `make metal-timing` | recovery and removal on the six reset branches and the counter's load path, before and after, at slow and fast; `make metal-timing-test` takes release 1.3's top for the fixed one |
| `make metal-signoff-scripts` | the own checks of the metal-only top: the above, the unit case, and the ECO's checks with the spare slice and equivalence against release 1.4's copy |
| `make pictures-metal` | the register block with the rewired flops, the tie cells used and the changed nets |
| `make signoff` | rebuilds releases 1.1 to 1.4, checks the released `final.v` files against their records, runs the whole sign-off of release 1.4's three levels (`hsr_slice_spares`, `hsr_top_spares`, `hsr_top_metal`) with `--record`, each release's own checks beside the next level; `SIGNOFF_RELEASE=1.1`, `1.2` or `1.3` signs off an earlier release |
| `make release` | the sign-off with the release bars on the build that `make signoff` left, for the same release |
| `make handoff` | builds every hand-off view into `build/handoff/` and reads each back; `make handoff-test` feeds the reads bad views |

Everything builds under `build/`. The reference model is in `model/`
(`python3 -m unittest model.test_model`), and the test inputs that the project
makes are in `tests/cases/` with their generator `tests/gen_cases.py`.

## Open points and known weaknesses

- Releases 1.2 and 1.3: a register reset (`cfg_rst_n`) that falls in the
  cycle after a `FRAME_COUNT` write clears the write data while the load
  strobe still acts, so the counter loads 0 (interface description, meeting
  cases). The asynchronous reset then reaches the `clk` counter through the
  write data; no check times that path. Release 1.4 mends it.
- Release 1.2: the ECO's mutant draw places no mutant in the new counter
  logic, so the mutant bar says nothing about it. The `counters` run and the
  unit bench's five faults stand in. The top testbench can't tell the two
  `clk` cycles of a strobe apart and sees saturation and drop events only
  in bursts, so the cycle-exact cases (a clear against an event in each
  cycle, saturation, the first cycle after a core reset) rest on the unit
  bench, at the register block's ports (`eco/unit/README.rst`).
- Release 1.2: the new 32-bit increment is a ripple chain and is now the
  top's worst setup path at slow (`runs/eco_counters.rst`).
- Release 1.2: the strict antenna check (`make antenna-strict`) runs on
  release 1.1's GDS, not on the ECO's; the sign-off's antenna check passed
  on the ECO. The ECO's idle-power windows are placed by the RTL run of the
  repository's own bench, since the ECO leaves the frame timing unchanged.
- Two of the top's mutant survivors, 9 (the merge's tag compare) and 22
  (slice 0's reset stage in scan mode), rest on arguments from the RTL,
  not on proofs (`runs/mutants_top.rst`). Survivors 4 and 31 are proved
  unreachable by `make mutant-proofs`, on the RTL with a latch model of
  the clock gate.
- The locked testbench passes with the bus pipeline's hold at 0 and with
  `active` only 1 cycle ahead of the first step; only the clock gate checks
  (`make bus-exact`, `make active-lead`) see those faults. The one-cycle
  eastward step of the bus group enables changes no data with the 16-cycle
  hold, so `make bus-exact` checks it on the gates' enables themselves, on
  the RTL only. The hold passes down to 9 cycles in every bench run, and
  fails at 8.
- The routed active-lead check runs the `workload` run alone in `make
  signoff`, because `flush` on the routed netlists takes over an hour; the
  routed `flush` run passed once (lead 3 at all 27 restarts) outside it.
- The top's pixel tree is 0.42 ns longer at the slow corner than in
  release 1.0, because placement moved the pixel FIFO to the north band.
  Four layouts that held the FIFO by the PHY or the mux at the PHY pin
  overflowed global routing or gave a later tree, so none was kept. The
  capture keeps its hold margin through 112 delay cells on the PHY data
  inputs (`runs/pixel_clock.rst`).
- What is left of idle power is the ungated trees of `clk`, `pix_clk` and
  `cfg_clk`, the pixel FIFO (not gated, review finding P3) and the front-end
  flops (`runs/idle_power.rst`).
- Density is not checked, and the block carries no fill; the chip adds it
  (`doc/integration.rst`).
- The PHY has no layout. Its timing rests on its Liberty's launch window,
  and its power and IR drop are estimates.
- The kit gives no DC current limit at 125 C, so the current density of the
  PHY rails is only held against the technology LEF's figures.
- The hand-off SPEF corners are one extraction with the capacitance scaled,
  as the sign-off's are, and the top's Liberty leaves out the SDC's internal
  exceptions.
- FLUSH by command in mid-frame, an IRQ event and its clearing write in
  one cycle, a write and a read of one column-table entry in one cycle, and
  a reset between the two beats of a packet have no testbench run. The
  locked testbench can't time a write or a reset to a given cycle of the
  design (`doc/design_review.rst`, "Meeting cases with runs of their own").
  Each has a run in the unit benches of the register block or the core
  (`make unit`), at the unit's ports rather than the top's.
- The slice's unit bench passes with one lane's skip terms missing from the
  saturated flag, because both lanes of a word carry equal weights in every
  step; that this holds in every reachable state is argued, not proved
  (`tests/unit/README.rst`).
- The run `flush_edge` places a frame 15 pixel clocks before the end of a
  flush. A change of the flush length moves that window, and the run then
  fails (`tb/README.rst`).
- The kit's fast SRAM Liberty is characterized at -55 C while the corner is
  `fast_1p32V_m40C`; the PHY's Liberty is not derated, because its launch
  window is the PHY's guarantee at every corner (`signoff/hsr_top.toml`).
- Only `LANES_PER_SLICE` = 2 is built; it is the value nearest the planned
  size (specification, "Size").
- The equivalence job for CI does not list `pix_clk` as a clock, because it
  takes only top inputs as clocks. The sign-off equivalence check passed on
  the same routed netlist.
