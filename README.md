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

The design is **not signed off**. The slice `hsr_slice` passes a whole
sign-off run (SIGNOFF PASS, `runs/slice_signoff_pass.rst`). The top is routed
with its slices and meets setup and hold in both modes, but it has had no whole
sign-off run yet, and flat timing and the top's IR drop, DRC and
LVS are still open (see `signoff/pending`).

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
| Core clock at placement, slow corner | WNS no worse than -0.39 ns (5% of 7.8125 ns) | slice -0.097 ns, top +0.94 ns (ideal clocks, global-route wires) | `runs/placement_after_rtl_margins.rst` |
| Slice after clock tree and routing, slow corner | positive slack | setup +0.339 ns, hold +0.253 ns (slow) and +0.082 ns (fast), sign-off extraction | `runs/slice_route.rst` |
| Slice SRAM clock lead | 0.5 to 0.8 ns | 0.646 to 0.675 ns, routed | `runs/slice_route.rst` |
| Frame rate | 1,088 pixel clocks a frame | 1,088 (`FIGURE frame_cycles`) | testbench run `workload` |
| Testbench coverage | 90% of lines and branches | top 98.7% lines, 96.6% branches; slice 100% and 100% | sign-off `--only bench,coverage,mutants` at commit f9e8371 |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 26 of 30 and 17 of 20; slice 28 of 30 and 20 of 20 | same run |
| Slice cells | 42,000 | 13,168 at synthesis | `runs/placement_after_rtl_margins.rst` |
| Top cells (own logic) | 64,000 | 39,461 at synthesis | `runs/placement_after_rtl_margins.rst` |
| Slice utilization | 62% at the start | 60.9% floorplan, 65.6% placed | `doc/floorplan.rst` |
| Channels between slices | at most 30 um | 20.16 um | `doc/floorplan.rst` |
| Top setup and hold with parasitics, both modes | positive slack | setup +1.104 ns, hold +0.099 ns (func, fast) and +0.043 ns (shift, fast), sign-off extraction | `runs/top_route.rst` |
| Pixel clock insertion, PHY pin to registers | under 0.6 ns | 0.816 ns, routed (capture hold +0.333 ns at slow) | `runs/top_route.rst` |
| Flat timing across both levels | positive slack | not run | `signoff/pending` |
| Static IR drop | 1.5% a level | slice 0.069%, top 0.653% (ideal supplies at the pins and strap ends) | `runs/slice_signoff_pass.rst`, `runs/top_signoff_first.rst` |
| Idle power | 15% of full-load standard-cell power | 14.1% (22.6 of 159.9 mW), routed netlists, typical corner | `runs/idle_power.rst` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: no whole run yet | `runs/slice_signoff_pass.rst`, `signoff/pending` |

## Building and testing

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and
the IHP SG13G2 PDK under `$PDK_ROOT`. The test command is

    make ci

which runs the sign-off command's lock, design, testbench, coverage and mutant
checks at both levels, the reference model's tests, the four-state reset
check, synthesis, floorplan and placement of both levels at full size, the
floorplan check (with its bad-input test), the early sign-off checks on both
placed layouts, the equivalence of the placed netlists with the RTL, and the
scan shift simulation through every chain (with its bad-netlist test). It
took 10.5 minutes on a clean clone. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | Does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth` | synthesizes the slice, then the top |
| `make layout` | floorplan, placement and views of the slice, then the top |
| `make cts-top route-top gds-top` | clock trees, routing and GDS of the top, on the routed slice |
| `make clock-report-top` | insertion and skew of the top clocks, failing outside their limits |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-sim` | shifts a pattern through every scan chain of both placed levels (`tests/scan/README.rst`) |
| `make idle-power` | runs the workload on the routed netlists and holds idle against full-load standard-cell power (`runs/idle_power.rst`); `make idle-power-test` feeds it bad inputs |
| `make signoff` | rebuilds every level and runs the whole sign-off |

Everything builds under `build/`. The reference model is in `model/`
(`python3 -m unittest model.test_model`), and the test inputs that the project
makes are in `tests/cases/` with their generator `tests/gen_cases.py`.

## Open points

- The pixel clock tree of the routed top has 0.75 to 0.82 ns of insertion
  against the plan's 0.6 ns. Capture hold still holds by +0.333 ns at the slow
  corner (`runs/top_route.rst`).
- Flat timing across both levels has no script yet. Idle power passes by a
  small margin (14.1% against 15%), and the ungated north-band bus pipeline
  draws more than a quarter of it. The top has had no whole sign-off run.
- Only `LANES_PER_SLICE` = 2 is built; it is the value nearest the planned
  size (specification, "Size").
- The kit's fast SRAM Liberty is characterized at -55 C while the corner is
  `fast_1p32V_m40C`; the PHY's Liberty is not derated, because its launch
  window is the PHY's guarantee at every corner (`signoff/hsr_top.toml`).
- The equivalence targets in CI prove the placed netlists; the routed ones
  were proved by hand (`runs/slice_route.rst`, `runs/top_route.rst`) and by
  the slice's sign-off run. The top job does not list `pix_clk` as a clock.
- The sign-off command's equivalence and rtl checks count the slice
  `scan_in` pins, which the stitched chains feed from top flops, as
  differing macro inputs, because `[[inserted]]` takes only ports. The
  equivalence job on the placed netlist (`make equiv-placed-top`) stands in
  for the top (`signoff/pending`, `runs/top_signoff_first.rst`).
- RTL freeze has not been declared.
