# Orographic-HSR

Orographic-HSR is the spectral cube reconstructor of a linear-variable-filter
hyperspectral imager, built in IHP SG13G2 at 128 MHz. It takes eight lanes of
12-bit pixels from the sensor's receive PHY, estimates the motion between
frames, splits every pixel bilinearly onto the scene grid, accumulates a
weighted mean for each scene column, row and band in SRAM, and streams each
finished scene column out on AXI4-Stream. Software controls it over
AXI4-Lite. The top level `hsr_top` holds four hardened slices `hsr_slice`,
four of the 24 SRAMs and the receive PHY as a black box.

<img src="doc/images/hsr_top_routed.png" width="480" alt="Routed top level: PHY in the southwest corner, the west column and north band of top logic, four slices in a row">

Release 1.1 puts the top's north-band pipeline and lane checks on clock
gates and brings idle power from 14.07% to 6.59% of full-load standard-cell
power. It is signed off at commit `38feb20`: `make signoff` and `make
release` from a fresh clone with an empty build folder gave **SIGNOFF PASS at
both levels** and passed the release bars, with nothing in `signoff/pending`
(`runs/release_1_1_signoff.rst`). Its layout is that of commit `5df8d35`,
the first release 1.1 run, which missed the top's mutant bar by one.

## Targets and results

Every figure below comes from the release 1.1 run of commit `38feb20`: `make
signoff` from a fresh clone with an empty build folder, then `make release`
and `make handoff` on the same build (`runs/release_1_1_signoff.rst`), unless
the row names another run. The layout, and so every layout figure, is the
same as in the run of commit `5df8d35`. The sign-off figures are also in
`runs/signoff.csv`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, release bars | SIGNOFF PASS at both levels in the record and release runs; slice 30 and top 32 checks passed in the record run |
| Slice setup and hold | positive slack | setup +0.345 ns on its port-budget paths (slice sign-off, `setup_slack_ns`) and +0.396 ns inside the slice (flat timing); hold +0.082 ns |
| Top setup and hold, both modes | positive slack | setup +1.178 ns (func, slow); hold +0.094 ns (func, fast), +0.085 ns (shift, fast) |
| Flat timing across both levels and the PHY | positive slack | setup +0.396 ns; hold +0.082 ns (func), +0.029 ns (shift) |
| Pixel capture hold, flat | at least 0.1 ns at slow and fast | +0.470 ns (slow), +0.622 ns (fast) |
| Pixel clock insertion | within the capture's budget | 1.161 ns against 1.473 ns (slow), 0.506 ns against 1.001 ns (fast) |
| Static IR drop, core | 1.5% a level | slice 0.069%, top 0.595% |
| Static drop, `VDDRX` and `VSSRX` route | 18 mV (1.5%) at 10 mA | 1.42 mV and 6.73 mV |
| Idle power, typical corner (judged) | 10% for release 1.1; the specification's limit is 15% | 6.59% (10.32 of 156.63 mW) |
| Idle power, slow corner (reported) | not judged | 6.60% (8.31 of 125.85 mW, 125 C) |
| Full-load standard-cell power, typical | not above release 1.0's 159.55 mW | 156.63 mW |
| Frame rate | 1,088 pixel clocks a frame | 1,088 |
| Die area, slice | at most 1,395,350 um2 | 1,395,322.6 um2 (864.48 x 1,614.06 um) |
| Die area and shape, top | at most 8,735,300 um2, width over height 1.99 to 2.01 | 8,735,280.0 um2 (4,178.88 x 2,090.34 um), 1.9991 |
| Size as placed | about 116,000 cells and 24 SRAMs | 120,079 cells (17,658 a slice, 49,447 in the top, `placed_cells`) and 24 SRAMs |
| Cells at synthesis | slice 42,000, top 64,000 | slice 13,163, top 39,452 |
| Testbench coverage | 90% of lines and branches | top 98.68% and 96.69%; slice 100% and 100% |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20 (survivors in `runs/mutants_top.rst`); slice 28 of 30 and 20 of 20 |
| Deliberate faults of the known risks | each caught by the testbench | 3 of 3 |
| DRC and LVS | clean | both levels clean (kit decks, PHY a black box, density not checked) |
| Antennas across the slice edges | no marker | 0 markers on 31 rules |
| Scan shift | every chain | 8 chains of 3,213 to 3,218 flops, no error |
| Four-state reset check | no unknown control output | RTL, routed slice and routed top pass |
| Clock gates (review P1, P2) | lane clear with the gate shut; `active` at least 2 cycles ahead of the first step | unit bench passes; lead 3 at every slice after every idle stretch, RTL and routed top |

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
with a fault for each. `.ci/run`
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
| `make signoff` | rebuilds every level, runs the whole sign-off at each with `--record`, then the own checks above |
| `make release` | the sign-off with the release bars on the build that `make signoff` left |
| `make handoff` | builds every hand-off view into `build/handoff/` and reads each back; `make handoff-test` feeds the reads bad views |

Everything builds under `build/`. The reference model is in `model/`
(`python3 -m unittest model.test_model`), and the test inputs that the project
makes are in `tests/cases/` with their generator `tests/gen_cases.py`.

## Open points and known weaknesses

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
