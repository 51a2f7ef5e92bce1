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

The design is **not signed off**. Both levels pass a whole sign-off run
(SIGNOFF PASS: the slice in `runs/slice_signoff_pass.rst`, the top with its
four slices in `runs/top_signoff_whole.rst`), and the project's own flat
timing, idle-power, floorplan, scan and reset checks pass. One own check
fails: the pixel clock tree has 0.79 ns of insertion against the 0.6 ns that
the specification sets (see Open points and `signoff/pending`). The RTL is
frozen at commit `999ebb7` (specification, "RTL freeze").

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the behaviour: data order, units, memories, motion, finishing, flush, resets, power, size |
| `doc/interface.rst` | ports, registers, AXI4-Stream packets, PHY pins, slice ports |
| `doc/design_review.rst` | the review findings and the run that covers each |
| `doc/floorplan.rst` | outlines, bands, keep-outs, grids and scan chains, derived from the netlists |
| `tb/README.rst` | the testbench runs |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at placement, slow corner | WNS no worse than -0.39 ns (5% of 7.8125 ns) | slice -0.097 ns, top +1.169 ns (ideal clocks) and -0.614 ns on global-route wires, met after the tree | `runs/placement_after_rtl_margins.rst`, `runs/runs.csv` |
| Slice setup and hold, sign-off | positive slack | setup +0.345 ns, hold +0.082 ns | `runs/slice_signoff_pass.rst` |
| Slice SRAM clock lead | 0.5 to 0.8 ns | 0.646 to 0.675 ns, routed | `runs/slice_route.rst` |
| Top setup and hold, sign-off, both modes | positive slack | setup +0.845 ns (func, slow), hold +0.127 ns (func, fast) and +0.022 ns (shift, fast) | `runs/top_signoff_whole.rst` |
| Flat timing across both levels and the PHY, sign-off parasitics | positive slack | setup +0.396 ns (func, slow, inside a slice), hold +0.082 ns (func, fast) and +0.025 ns (shift, fast); PHY capture hold +0.308 ns | `runs/flat_timing.rst` |
| Pixel clock insertion, PHY pin to registers | under 0.6 ns | 0.763 to 0.790 ns, routed | `runs/pixel_clock.rst` |
| Frame rate | 1,088 pixel clocks a frame | 1,088 (`FIGURE frame_cycles`) | testbench run `workload` |
| Idle power | 15% of full-load standard-cell power | 14.04% (22.6 of 161.0 mW, typical corner) | `runs/idle_power.rst` |
| Static IR drop | 1.5% a level | slice 0.069%, top 0.680% (ideal supplies at the pins and strap ends) | `runs/slice_signoff_pass.rst`, `runs/top_signoff_whole.rst` |
| Testbench coverage | 90% of lines and branches | top 98.7% lines, 96.6% branches; slice 100% and 100% | whole sign-off runs |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; slice 28 of 30 and 20 of 20 | whole sign-off runs |
| Slice cells | 42,000 | 13,168 at synthesis | `runs/placement_after_rtl_margins.rst` |
| Top cells (own logic) | 64,000 | 39,415 at synthesis | `runs/top_signoff_whole.rst` |
| Slice utilization | 62% at the start | 60.9% floorplan, 65.6% placed | `doc/floorplan.rst` |
| Channels between slices | at most 30 um | 20.16 um | `doc/floorplan.rst` |
| DRC and LVS | clean | both levels clean (kit decks; PHY a black box without layout) | whole sign-off runs |
| Antennas across the slice edges | no marker | none, kit deck with no diode credit, top GDS with slices | `runs/top_signoff_whole.rst` |
| Sign-off | SIGNOFF PASS at both levels | slice and top: SIGNOFF PASS | `runs/signoff.csv` |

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
routed netlists with the RTL, and the scan shift simulation through every
chain (with its bad-netlist test). `.ci/run` installs what it needs and
calls it. The tools that run each step are listed in `tools/README.rst`.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesizes the slice, then the top |
| `make layout` | floorplan, placement and views of the slice, then the top |
| `make cts-top route-top gds-top` | clock trees, routing, the ECO stage and GDS of the top, on the routed slice |
| `make flat-timing` | times the top flat with every slice's netlist and parasitics, both corners and modes (`runs/flat_timing.rst`); `make flat-timing-test` feeds it bad inputs |
| `make clock-report-top` | insertion and skew of the top clocks, failing outside their limits |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim` | shifts a pattern through every scan chain of both placed levels (`tests/scan/README.rst`) |
| `make idle-power` | runs the workload on the routed netlists and holds idle against full-load standard-cell power (`runs/idle_power.rst`); `make idle-power-test` feeds it bad inputs |
| `make antenna-strict` | the kit's antenna deck without diode credit on the top's GDS, failing on any marker; `make antenna-strict-test` checks the marker count |
| `make signoff` | rebuilds every level, runs the whole sign-off at each, then the own checks above |

Everything builds under `build/`. The reference model is in `model/`
(`python3 -m unittest model.test_model`), and the test inputs that the project
makes are in `tests/cases/` with their generator `tests/gen_cases.py`.

## Open points

- The pixel clock tree has 0.763 to 0.790 ns of insertion against the
  specification's 0.6 ns. The test clock mux takes 0.2 ns, and the four
  levels that the fanout limit of 8 needs for 954 registers take the rest at
  the slow corner. Fences of the pixel FIFO beside the PHY and a hand-built
  tree gave 0.86 to 1.04 ns and were not kept (`runs/pixel_clock.rst`). The
  capture that the limit protects holds by +0.308 ns at the slow corner.
- Idle power passes by a small margin (14.04% against 15%). The ungated
  north-band bus pipeline draws more than a quarter of the idle power
  (`runs/idle_power.rst`).
- The gate-level workload in four states from all X did not complete the
  first column-table write; the two-state runs pass. This may be X pessimism
  of the cell models, and it was not followed up (`runs/idle_power.rst`).
- Only `LANES_PER_SLICE` = 2 is built; it is the value nearest the planned
  size (specification, "Size").
- The kit's fast SRAM Liberty is characterized at -55 C while the corner is
  `fast_1p32V_m40C`; the PHY's Liberty is not derated, because its launch
  window is the PHY's guarantee at every corner (`signoff/hsr_top.toml`).
- The equivalence job for CI does not list `pix_clk` as a clock, because it
  takes only top inputs as clocks. The sign-off equivalence check passed on
  the same routed netlist.
