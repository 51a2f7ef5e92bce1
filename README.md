# Orographic-HSR

Orographic-HSR is the spectral cube reconstructor of a linear-variable-filter
hyperspectral imager, built in IHP SG13G2 at 128 MHz. It takes eight lanes of
12-bit pixels from the sensor's receive PHY, estimates the motion between
frames, splits every pixel bilinearly onto the scene grid, accumulates a
weighted mean for each scene column, row and band in SRAM, and streams each
finished scene column out on AXI4-Stream. Software controls it over
AXI4-Lite. The top level `hsr_top` holds four hardened slices `hsr_slice`,
four of the 24 SRAMs and the receive PHY as a black box.

<img src="doc/images/hsr_top_mend.png" width="600" alt="Routed top of release 1.7: the pixel buffer's cells in green over the west two thirds of the north band, the register block in yellow at its north-west corner, the top memories in the west column, the receive PHY in the south-west corner and the four hardened slices">

The picture (`make pictures-mend`) shows the routed top of release 1.7 with
the pixel buffer's cells in green and the register block's in yellow.

Release 1.7 is the newest release. It changes two units of the top's RTL
(specification, "Release 1.7"). A bad frame no longer waits for the motion
unit's fit, so no legal frame timing overflows the pixel FIFO after a
padded frame. An estimate under way at a disable is dropped, so `OFFSET`
and `SHIFT` hold while `CTRL.ENABLE` is clear and a quick re-enable starts
the next scan as any enable does. The top is laid out again around release
1.5's gated slices. It is not signed off. The record run of commit
`04a8d4a` gave SIGNOFF PASS for `hsr_slice_power` and SIGNOFF OPEN for
`hsr_top_mend`, whose only open item is one gate-level run of the locked
testbench (`tb/pending`). Two own checks of that run stopped on a fault of
the idle-power script, and passed on the same build once it was mended at
`afba360`. The final top's placed utilization of 75.7% against the
floorplan check's 75% stays a listed miss. Sign-off timing is met at both
levels, DRC and LVS are clean, and `make handoff` passed.

The [release notes](doc/releases.rst) describe every release with its
pictures, open points and run record, and
[Release 1.7 sign-off](runs/release_1_7_signoff.rst) gives the record run.

Release 1.4 (commit `44e8149`) is the newest release that passed SIGNOFF
PASS at every level and the release bars.

## Targets and results of release 1.7

Every figure comes from the record run, `make signoff` of commit `04a8d4a`
in a fresh clone, unless its row names another run. The slice's figures
are those of release 1.5's slice, rebuilt with the same netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `hsr_slice_power` PASS; `hsr_top_mend` OPEN (gatesim, listed) | record run |
| Released netlists rebuilt | `final.v` MD5 as recorded | releases 1.1, 1.3 and 1.5's slices and release 1.7's top `57be96cf...` as recorded | record run |
| Two faults mended | each case fails on release 1.6 and passes on release 1.7 | 5 chip timing cases, each failing on release 1.6's copy and passing on release 1.7's (`make mend-unit-test`, `make mend-unit`); release 1.6's 13 cases still fail on release 1.5's copy | record run's own checks, CI |
| Pixel buffer fill, worst legal frame timing | at most 64 words | 61 (padded frame, blanking before its end, frame valid low one clock) | `make mend-unit` |
| Slice setup and hold | positive slack | +0.579 ns, +0.087 ns (release 1.5's slice) | record run |
| Top setup and hold, both modes | positive slack | setup +0.717 ns (func, slow); hold +0.044 ns (func and shift, fast) | record run |
| Flat timing across both levels and the PHY | positive slack | setup +0.579 ns; hold +0.044 ns (fast, both modes) | record run |
| Pixel capture hold, flat | at least 0.1 ns at slow and fast | +0.366 ns (slow), +0.568 ns (fast) | record run's own checks |
| Pixel clock insertion | within the capture's budget | 0.872 ns against 1.104 ns (slow) | record run's own checks |
| Slice clock pins | within 0.05 ns | 0.031 ns (slow), 0.027 ns (fast) | record run's own checks |
| Static IR drop, core | 1.5% a level | slice 0.090%, top 0.507% | record run |
| Static drop, `VDDRX` and `VSSRX` route | 18 mV (1.5%) at 10 mA | 1.42 mV and 6.73 mV | record run's own checks |
| Idle power, typical corner | 10% | 8.06% | own check on the record build at `afba360` |
| Full-load standard-cell power, typical | at most 141.1 mW | 131.41 mW | own check on the record build at `afba360` |
| Frame rate | 1,088 pixel clocks a frame | 1,088 | record run |
| Die area and shape, top | at most 8,735,300 um2, width over height 1.99 to 2.01 | 8,735,280.0 um2, 1.9991, release 1.1's outline | record run |
| Placed utilization, top | at most 75% (floorplan check) | 64.7% placed, 75.7% on the final layout (listed miss) | record run's own checks |
| Cells at synthesis | top 64,000 | 52,585 | record run |
| Testbench coverage | 90% of lines and branches | top 98.739% and 97.011%; slice 100% and 100% | record run |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 16 of 20; slice 26 of 30 and 18 of 20 (25 of 30 in other runs; listed as `tool:`) | record run |
| DRC and LVS | clean | both levels clean (kit decks, PHY a black box, density not checked) | record run |
| Scan shift | every chain | 8 chains holding all scan flops of the top and its slices | record run's own checks |
| Four-state checks | no unknown control output; `w_data` unknown until the first write | release 1.7's RTL and routed netlists pass both | record run's own checks, CI |
| Clock gates | lane checks, bus pipeline, active lead; 73 gated branches on `clk` at the top | all pass, the pixel buffer's 64 entry gates within -0.005 to +0.165 ns of the register mean | record run's own checks |
| Spares | grid from the 250 um rule | farthest logic cell 219.4 um from a cluster; every spare free | record run's own checks |

## Documents

| Document | Content |
|---|---|
| [Specification](doc/specification.rst) | the behaviour: data order, units, memories, motion, finishing, flush, clocks and resets, power, size, the frozen outline and each release's change |
| [Interfaces](doc/interface.rst) | ports, registers, AXI4-Stream packets, PHY pins, slice ports, and the outcome wherever requests meet |
| [Floorplan](doc/floorplan.rst) | outlines, bands, keep-outs, grids, PHY rails, clock trees, scan chains, the ECO, the spares, the metal-only fix and the tops of releases 1.6 and 1.7, derived from the netlists |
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
checks of release 1.7's two levels (the slice's mutant check in `make
signoff` alone, because its verdict varies between runs, `tb/pending`), the
reference model's tests, and release
1.7's layouts at full size: the three slices that release 1.5's slice
stands on, through detailed routing and the spare stages, and the top from
synthesis through detailed routing, the hold stage and the spare stage. It
then runs the released slices' netlists against their records, the
floorplan checks of the placed layouts and of the final top, the early
sign-off checks on both placed layouts, the equivalence of both routed
netlists with their RTL, the slice's checks of release 1.5 (floorplan,
dividers' bench, port bench and lockstep, each with its planted faults), the
mutant proofs, the unit benches with their faults (`make unit` includes the
release benches, and `make unit-test` requires each release 1.7 case to
fail on release 1.6's copy and each release 1.6 case on release 1.5's), and
the top's checks on the routed netlists
with their bad inputs: PHY rail drop, clock report, four-state checks of the
RTL and of the routed netlists, scan shift through every chain, lane
checks, active lead and bus pipeline. `.ci/run` installs what it needs and
calls it.

    make signoff
    make release
    make handoff

`make signoff` builds release 1.7's layouts from a clean checkout, checks
the four released netlists that it rebuilds against their records, and
runs the whole sign-off of `hsr_slice_power` and `hsr_top_mend` with
`--record`. The top's own checks that read only the layout flow's files
(`make mend-checks-early`) and the slice's checks of release 1.5 run beside
the top's sign-off run, and flat timing (`make mend-checks-late`) after it.
`make release` runs the release bars on the build that `make signoff` left.
`make handoff` builds every hand-off view into `build/handoff/` from a clean
checkout and reads each back: GDS, LEF abstract, Liberty at three corners,
the routed netlist with scan, SPEF for each extraction corner and an SDC for
each mode at both levels, the PHY's views, the slice budgets and
`build/handoff/manifest.csv`, which names the commit and the run behind each
view. The slice's views come from release 1.5, the top's from release 1.7.
The integration guide describes them, and nothing that `make handoff`
writes is committed.

The ECO, spare and metal-only stages of releases 1.2 to 1.5's tops and
their checks stay in the tree (`mk/eco.mk`, `mk/spares.mk`, `mk/metal.mk`,
`mk/slice_power.mk`, `flow/top/eco_counters.tcl`, `flow/top/metal.tcl`),
outside `make signoff` and CI. They were last run in full at commit
`dbb0ca8`, release 1.5's record run, where `make signoff
SIGNOFF_RELEASE=1.5` (or `1.4`, `1.3`, `1.2`, `1.1`) rebuilds and signs off
an earlier release. Release 1.6's top and checks (`mk/top_fix.mk`,
`eco/release_1_6/`, whose patches release 1.7 applies too) were last run in
full at commit `3c2738b`, its record run. The layout steps that only
release 1.7's top takes are switched on by variables in `mk/top_mend.mk`,
so the shared stage scripts still build the earlier tops as recorded.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesizes the slice, then the top |
| `make layout` | floorplan, placement and views of the slice, then the top |
| `make cts-top route-top gds-top` | clock trees, routing, the ECO stage and GDS of release 1.1's top, on the routed slice |
| `make mend-sources` | applies release 1.7's patches (`eco/release_1_7/`) after release 1.6's to a copy in `build/eco_1_7`; `make fix-sources` builds release 1.6's copy in `build/eco_1_6` |
| `make synth-top-mend layout-top-mend` | synthesis and layout of release 1.7's top, through the spare stage and the GDS |
| `make mend-unit` | the unit benches of the release 1.6 and 1.7 mends on release 1.7's copy; `make mend-unit-test` runs the release 1.7 cases on release 1.6's copy and the release 1.6 cases on release 1.5's, where every case must fail |
| `make mend-floorplan-final` | the floorplan, scan and spare check of the final top, which a row of `tb/pending` with its figure can hold open |
| `make mend-checks-early mend-checks-late` | release 1.7's own checks of the top |
| `make hold-cells-mend` | counts the loads at the end of the final top's delay and hold cells, by pin kind and region |
| `make pictures-mend` | the picture of the routed top with the pixel buffer marked |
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

The open points of each release are in the release notes. Release 1.7's:

- The locked testbench's `counters` run fails from its third random start,
  on both netlists and on the RTL alike: none of its eight timed
  `FRAME_COUNT` writes meets the event in its own cycle. The bench finds
  each job cycle by polling in 10 ns steps from a drifting phase, and the
  event moves by a `cfg_clk` cycle between jobs, so the writes can step
  over the event's cycle (`tb/pending`, run record "Release 1.7 sign-off").
- The final top is at 75.7% placed utilization against the floorplan
  check's 75% (`tb/pending`, `make mend-floorplan-final`). Most of its
  13,028 hold and delay cells end on scan inputs of the pixel buffer, whose
  chains cross entry gates that arrive up to 0.17 ns apart (floorplan,
  "Release 1.7 top"). Chains kept within each entry were not tried.
- The sign-off's timing differs from the route stage's own by up to 1 ns on
  the long nets of the north band, so the stage ends with a repair round
  under the sign-off's 5% variation and two named hold fixes
  (floorplan, "Release 1.6 top").
- The worst legal frame timing, a padded frame with all its blanking before
  its end and frame valid low one clock, fills 61 of the pixel buffer's 64
  words (specification, "Pixel buffer").
- `CORE_RESET`'s sample and the take flops of the AXI4-Lite channels are
  single flops on asynchronous inputs, each with a metastability window
  (interface description, "Registers").
- The sign-off's mutant check gives the slice 25 or 26 of 30 on the same
  inputs, as its analysis sets survivor `in_col_x` (left out of the reset)
  aside or not (26 in the record run). `tb/pending` holds it as a `tool:`
  row, and CI leaves the slice's mutant check to `make signoff`.
- A step of an abandoned pass that skipped an update can still count in
  `SATURATE_COUNT` after the disable, as the interface description states.
- The chip bench's disable cases read `OFFSET` and `SHIFT` a few cycles
  after the disable takes effect, so a change inside that window would
  pass them, and each disable delay is sent at one phase of `pix_clk`
  ([chip bench](tests/unit/chip/README.rst)).
- `make release` was not run for release 1.7, because the top carries an
  open item, which the release bars fail by rule.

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
- The capture keeps its hold margin through 112 delay cells on the PHY
  data inputs ([Pixel clock insertion](runs/pixel_clock.rst)). In release
  1.7's top the pixel tree has 0.872 ns of insertion at the slow corner,
  against a budget of 1.104 ns for 0.1 ns of capture hold.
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
