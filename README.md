# Orographic-HSR

Orographic-HSR is the spectral cube reconstructor of a linear-variable-filter
hyperspectral imager, built in IHP SG13G2 at 128 MHz. It takes eight lanes of
12-bit pixels from the sensor's receive PHY, estimates the motion between
frames, splits every pixel bilinearly onto the scene grid, accumulates a
weighted mean for each scene column, row and band in SRAM, and streams each
finished scene column out on AXI4-Stream. Software controls it over
AXI4-Lite. The top level `hsr_top` holds four hardened slices `hsr_slice`,
four of the 24 SRAMs and the receive PHY as a black box.

<img src="doc/images/hsr_top_power.png" width="600" alt="Routed top of release 1.4, which release 1.5 keeps: the top's own logic in the north band and the west column, the west column's SRAMs, the receive PHY in the south-west corner and the four hardened slices">

The picture (`make pictures-power`) shows the routed top of release 1.4,
which release 1.5 keeps around its new slices.

Release 1.4 is the newest signed-off release, at commit `44e8149`. It takes
the reset off the register block's 32 write-data flops as a metal-only fix of
release 1.3's top, so a register reset in the cycle after a `FRAME_COUNT`
write no longer reaches the `clk` counter through an untimed path. `make
signoff` at that commit, from a fresh clone with an empty build folder,
rebuilt releases 1.1 to 1.3 with their `final.v` MD5 sums unchanged and gave
**SIGNOFF PASS for `hsr_slice_spares`, `hsr_top_spares` and
`hsr_top_metal`**, and `make release` and `make handoff` passed on the same
build. The [release notes](doc/releases.rst) describe every release with its
pictures, open points and run record.

Release 1.5 is open. It puts each slice's divider stages, row-queue entries
and result value and tag registers on clock gates of their own, in a
drop-in slice under release 1.4's unchanged top. Full-load standard-cell
power falls from 156.79 mW to 117.60 mW against a target of 141.1 mW, and
`hsr_slice_power` is signed off. `hsr_top_power` stays open on two items,
listed under "Open points" below, and the release bars fail on the slice's
mutants while the testbench is locked
([Release 1.5 sign-off](runs/release_1_5_signoff.rst)).

## Targets and results of release 1.4

Every figure comes from the run named in its row. The record run is `make
signoff` of commit `44e8149` in a fresh clone, with its own checks
([Release 1.4 sign-off](runs/release_1_4_signoff.rst)). In it the top's
figures are those of `hsr_top_metal` and the slice's those of
`hsr_slice_spares`, which release 1.4 reuses. CI is the CI run of commit
`2edb19b` on the same metal-only netlist. The sign-off figures are also in
`runs/signoff.csv`, and the fix's own figures, before and after, in
[Metal-only fix of release 1.4](runs/metal_eco.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, release bars | SIGNOFF PASS for `hsr_slice_spares` (31 checks), `hsr_top_spares` (33) and `hsr_top_metal` (33); release bars passed at all three | record run, release run on the same build |
| Releases 1.1 to 1.3 rebuilt | `final.v` MD5 as recorded | all five as recorded (`runs/released_md5.tsv`); the metal-only top's is `b5f317d6...` | record run |
| Metal-only fix: frozen start | release 1.3's final top | base layers (cells, places, fill), ports, pins, pin order, outline and Via3 to TopMetal2 held, 13 of 13 | record run |
| Metal-only fix: masks changed | Metal1 to Metal3 and their vias | Metal1, Via1, Metal2, Via2 and Metal3, on 10 nets | record run |
| Metal-only fix: cells | none added, removed, moved or resized | 0 by name; the sign-off counts the 4 tie cells used as added (goal exactly 4), 0 removed, moved, resized | record run |
| Metal-only fix: nets rerouted | estimate 10 | 10 (the six reset branches and four tie nets) | record run |
| Write-data reset pins | on spare tie-high cells, no recovery or removal check | all 32, 8 a tie cell, untimed at slow and fast; the other reset branches' recovery and removal positive before and after | record run |
| Slice setup and hold | positive slack | setup +0.342 ns on its port-budget paths, hold +0.082 ns | record run |
| Top setup and hold, both modes | positive slack | setup +0.201 ns (func, slow); hold +0.093 ns | record run |
| Flat timing across both levels and the PHY | positive slack | setup +0.200 ns (func, slow); hold +0.082 ns (func, fast), +0.062 ns (shift, fast) | record run |
| Pixel capture hold, flat | at least 0.1 ns at slow and fast | +0.497 ns (slow), +0.633 ns (fast), from the clock report | record run |
| Pixel clock insertion | within the capture's budget | 1.161 ns against 1.473 ns (slow) | record run |
| Static IR drop, core | 1.5% a level | slice 0.069%, top 0.596% | record run |
| Static drop, `VDDRX` and `VSSRX` route | 18 mV (1.5%) at 10 mA | 1.42 mV and 6.73 mV | record run |
| Idle power, typical corner | 10% | 6.66% of full-load standard-cell power | record run |
| Full-load standard-cell power, typical | at most 159.55 mW | 156.79 mW | record run |
| Frame rate | 1,088 pixel clocks a frame | 1,088 | record run |
| Die area and shape, top | at most 8,735,300 um2, width over height 1.99 to 2.01 | 8,735,280.0 um2 (4,178.88 x 2,090.34 um), 1.9991, release 1.1's outline | record run |
| Cells at synthesis | top 64,000 | 39,752 (the sign-off's synthesis of release 1.4's copy) | record run |
| Testbench coverage | 90% of lines and branches | top 98.686% and 96.719%; slice 100% and 100% | record run |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; slice 27 of 30 and 20 of 20 | record run |
| DRC and LVS | clean | both levels clean (kit decks, PHY a black box, density not checked) | record run |
| Scan shift | every chain | 8 chains holding all 25,747 scan flops of the top, 2 of the slice | record run |
| Four-state checks | no unknown control output; `w_data` unknown until the first write | release 1.4's patched RTL and the routed metal-only top pass both; release 1.2's copy and release 1.3's top fail the second, as they must | CI |
| Register reset after a `FRAME_COUNT` write | the written value | the written value at all four reset points of the unit case; release 1.2's RTL fails it | record run (release 1.4's copy), CI (release 1.2's copy) |
| Clock gates (review P1, P2) | as release 1.1 | lane checks, bus pipeline and routed active lead pass | record run |
| Spares | grid from the 250 um rule | farthest logic cell 215.9 um from a cluster; 4 of the top's 112 free tie-high cells in use | record run |

## Documents

| Document | Content |
|---|---|
| [Specification](doc/specification.rst) | the behaviour: data order, units, memories, motion, finishing, flush, clocks and resets, power, size, the frozen outline and each release's change |
| [Interfaces](doc/interface.rst) | ports, registers, AXI4-Stream packets, PHY pins, slice ports, and the outcome wherever requests meet |
| [Floorplan](doc/floorplan.rst) | outlines, bands, keep-outs, grids, PHY rails, clock trees, scan chains, the ECO, the spares and the metal-only fix, derived from the netlists |
| [Integration](doc/integration.rst) | the block as the chip sees it: outline, pins, supplies, clocks, resets, scan, fill, spares, estimates and hand-off views |
| [Design review](doc/design_review.rst) | the review findings and the run that covers each |
| [Release notes](doc/releases.rst) | each release's change, pictures, targets, open points and run record |
| [Top-level testbench](tb/README.rst) | the testbench runs and the deliberate faults it must catch |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
| [Tools](tools/README.rst) | which tool runs each step, with versions |

## Building and testing

You need the installed `signoff` command (the project's sign-off), the tools
named in [Tools](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. The test command is

    make ci

which runs the sign-off command's lock, design, testbench, coverage and mutant
checks at both levels, the reference model's tests, the four-state reset
check, synthesis, floorplan, placement, clock trees, detailed routing and the
top's ECO stage at full size, the floorplan check (with its bad-input test),
the early sign-off checks on both placed layouts, the equivalence of the
routed netlists with the RTL, the PHY rail drop and the four-state check of
the routed netlists (each with its bad-input test), the scan shift
simulation through every chain (with its bad-netlist test), the clock gate
checks on the RTL (lane checks, active lead and bus pipeline, each with its
faults), the mutant proofs with their bad inputs, and the unit benches with a
fault for each. For releases 1.2 to 1.5 it also runs each release's stage and
checks, which the release notes list; for release 1.5 these are the slice's
layout through detailed routing and the spare stage, its early sign-off
checks, the abstract against release 1.3's, the tree's register means, the
dividers' bench, the port bench and the lockstep with release 1.4's slices,
each with its planted faults. `.ci/run` installs what it needs and calls
it.

    make signoff
    make release
    make handoff

`make signoff` rebuilds releases 1.1 to 1.5, checks the released `final.v`
files against their records, and runs the whole sign-off of release 1.5's
two levels with `--record`, followed by release 1.5's own checks (`make
power-signoff-scripts`). `make release` runs the sign-off with the release
bars on the build that `make signoff` left. `SIGNOFF_RELEASE=1.4` (or `1.3`,
`1.2`, `1.1`) does the same for an earlier release. `make handoff` builds
every hand-off view into `build/handoff/` from a clean checkout and reads
each back: GDS, LEF abstract, Liberty at three corners, the routed netlist
with scan, SPEF for each extraction corner and an SDC for each mode at both
levels, the PHY's views, the slice budgets and `build/handoff/manifest.csv`,
which names the commit and the run behind each view. The slice's views come
from release 1.5, the top's from release 1.4 with its GDS merged with the
release 1.5 slices. The integration guide describes them, and nothing that
`make handoff` writes is committed.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesizes the slice, then the top |
| `make layout` | floorplan, placement and views of the slice, then the top |
| `make cts-top route-top gds-top` | clock trees, routing, the ECO stage and GDS of the top, on the routed slice |
| `make flat-timing` | times the top flat with every slice's netlist and parasitics, both corners and modes; `make flat-timing-test` feeds it bad inputs |
| `make clock-report-top` | insertion and skew of the top clocks and of each gated branch at the slow and fast corners, and the pixel tree against the capture's hold budget |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make xcheck-routed` | the same on the routed slice and the routed top with four routed slices; `make xcheck-routed-selftest` feeds it unreset flops |
| `make phy-rails` | static drop of `VDDRX` and `VSSRX` from the routed top's shapes and the kit's resistances; `make phy-rails-test` feeds it bad routes |
| `make scan-sim` | shifts a pattern through every scan chain of both placed levels |
| `make idle-power` | runs the workload on the routed netlists, requires every clock gate shut in the idle window, and holds idle against full-load standard-cell power at the typical corner (10%) and full load to the release's ceiling with its gate count (`POWER_CEILING_MW`, `POWER_GATES`); reports the slow corner; `make idle-power-test` and `make idle-power-judge-test` feed it bad inputs |
| `make lane-checks` | the lane checks' unit bench with their gate: a clear while the gate is shut, and the 8-cycle tail (review P1); `make lane-checks-test` feeds it two faults |
| `make active-lead` | the cycles by which `active` leads the first step at every slice port after each idle stretch, on the RTL (review P2); `make active-lead-routed` on the routed netlists; `make active-lead-test` feeds it one and two extra enable registers |
| `make bus-exact` | every cycle of every bench run, the gated bus pipeline against the ungated one's relation, and each group's gate enable against the group west of it one cycle earlier; `make bus-exact-test` feeds it short holds and all groups on group 0's enable |
| `make unit` | the unit benches of the I/O units, the core, the motion unit and the slice; `make unit-test` feeds each bench a fault |
| `make mutant-proofs` | proves the top's mutants 4 and 31 unreachable, each beside a reachable mutant that must be refuted |
| `make antenna-strict` | the kit's antenna deck without diode credit on the top's GDS, failing on any marker; `make antenna-strict-slice` and `make antenna-strict-top` run it on the newest GDS of each level; `make antenna-strict-test` checks the marker count |
| `make released-md5` | the released `final.v` files against `runs/released_md5.tsv`; `make released-md5-test` feeds it a changed record |

Everything builds under `build/`. The reference model is in `model/`
(`python3 -m unittest model.test_model`), and the test inputs that the project
makes are in `tests/cases/` with their generator `tests/gen_cases.py`.

## Open points and known weaknesses

The open points of each release are in the release notes. Release 1.5's
keep it open:

- `hsr_top_power` is SIGNOFF OPEN on two items in `tb/pending`. The
  sign-off's frozen check stops on a start that equals the final layout,
  which release 1.5's top is by design, so the check and its cell and net
  goals are `tool:` rows and `make top-power-frozen` stands in (the DEF and
  netlist byte-equal to release 1.4's). The top's mutant draw now reaches
  the slices' stage gates, and one survivor there changes no output of the
  chip, so the bar reads 25 of 30 against 26.
- The release bars count the locked chip testbench alone. It catches 24 of
  the slice's 30 mutants, so `make release` fails on `hsr_slice_power`
  until the testbench can take the port bench's clear and pass-mode runs.
- The slice abstract keeps release 1.3's geometry byte for byte, but its
  pins' antenna figures follow the new wiring (`make power-lef`).
- Seven more slice register groups that load in under half the full-load
  cycles stay ungated, because gating them moved the slice's clock tree
  beyond the 0.02 ns bound that the frozen top needs.

These hold for the design as a whole:

- Two of the top's mutant survivors, 9 (the merge's tag compare) and 22
  (slice 0's reset stage in scan mode), rest on arguments from the RTL,
  not on proofs ([Mutation test survivors at the top](runs/mutants_top.rst)).
  Survivors 4 and 31 are proved unreachable by `make mutant-proofs`, on the
  RTL with a latch model of the clock gate.
- The locked testbench passes with the bus pipeline's hold at 0 and with
  `active` only 1 cycle ahead of the first step. Only the clock gate checks
  (`make bus-exact`, `make active-lead`) see those faults. The one-cycle
  eastward step of the bus group enables changes no data with the 16-cycle
  hold, so `make bus-exact` checks it on the gates' enables themselves, on
  the RTL only. The hold passes down to 9 cycles in every bench run, and
  fails at 8.
- The routed active-lead check runs the `workload` run alone in `make
  signoff`, because `flush` on the routed netlists takes over an hour. The
  routed `flush` run passed once (lead 3 at all 27 restarts) outside it.
- The top's pixel tree is 0.42 ns longer at the slow corner than in
  release 1.0, because placement moved the pixel FIFO to the north band.
  Four layouts that held the FIFO by the PHY or the mux at the PHY pin
  overflowed global routing or gave a later tree, so none was kept. The
  capture keeps its hold margin through 112 delay cells on the PHY data
  inputs ([Pixel clock insertion](runs/pixel_clock.rst)).
- What is left of idle power is the ungated trees of `clk`, `pix_clk` and
  `cfg_clk`, the pixel FIFO (not gated, review finding P3) and the front-end
  flops ([Idle power of the routed top](runs/idle_power.rst)).
- Density is not checked, and the block carries no fill. The chip adds it
  (integration guide, "Metal fill and density").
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
  design (design review, "Meeting cases with runs of their own"). Each has
  a run in the unit benches of the register block or the core (`make unit`),
  at the unit's ports rather than the top's.
- The slice's unit bench passes with one lane's skip terms missing from the
  saturated flag, because both lanes of a word carry equal weights in every
  step. That this holds in every reachable state is argued, not proved
  ([Unit benches](tests/unit/README.rst)).
- The run `flush_edge` places a frame 15 pixel clocks before the end of a
  flush. A change of the flush length moves that window, and the run then
  fails ([Top-level testbench](tb/README.rst)).
- The kit's fast SRAM Liberty is characterized at -55 C while the corner is
  `fast_1p32V_m40C`. The PHY's Liberty is not derated, because its launch
  window is the PHY's guarantee at every corner (`signoff/hsr_top.toml`).
- Only `LANES_PER_SLICE` = 2 is built. It is the value nearest the planned
  size (specification, "Size").
- The equivalence job for CI does not list `pix_clk` as a clock, because it
  takes only top inputs as clocks. The sign-off equivalence check passed on
  the same routed netlist.
