Release 1.5 patch
=================

Release 1.5 gates the clock of the slice's register groups that seldom load
at full load: each of the 17 divider stages, each row-queue entry, and the
result value and tag registers. The specification ("Release 1.5") gives the
gates and the rule at the slice's result ports, and the run record of the
slice's activity (``runs/slice_power.rst``) the load shares that chose them.

The patch here applies after release 1.2's five patches in ``eco/`` and
release 1.4's in ``eco/release_1_4/``. ``make power-sources`` applies them
in that order to a copy of its own in ``build/eco_1_5/`` and writes the
slice's design description for the copy to
``build/hsr_slice_power/design.json``. The lists and copies of releases 1.2
and 1.4 stay as they are.

======================  ==========================================================
Patch                   Change
======================  ==========================================================
07_stage_gates.patch    ``rtl/slice/hsr_slice_divider.v``: the data flops of each
                        stage on a stage clock, the valid flops and (divider A)
                        the side field's row bit on ``clk``; the new module
                        ``hsr_slice_dividers`` holds both dividers and the 17
                        shared stage gates. ``hsr_slice_row_queue.v``: a gate for
                        each entry, without the hold mux. ``hsr_slice_queue.v``
                        passes ``scan_en`` down. ``hsr_slice.v``: the dividers
                        as ``u_dividers`` and the result value and tag on
                        ``u_result_gate``
======================  ==========================================================

Tests
-----

``make power-divider`` runs the unit bench of ``hsr_slice_dividers``
(``tests/divider``), and ``make power-lockstep`` runs release 1.5's slices
beside release 1.4's in the full-chip testbench (``tests/lockstep``). Their
``-test`` targets plant a late stage gate and a gated row bit and must fail.
