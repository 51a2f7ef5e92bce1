Release 1.2 patches
===================

Release 1.2 changes the register block's event counters as an ECO on
release 1.1's layout. The frozen design in ``rtl/``, ``tb/``, ``tests/cases/``
and ``constraints/`` stays as it is, so ``make`` still rebuilds release 1.1.
The change lives here as patches, which ``make eco-sources`` applies in name
order to a copy of the sources in ``build/eco/``. The copy's design
description (``build/eco/design.json``) names the copied files, and the
ECO's sign-off configuration (``signoff/hsr_top_eco.toml``) reads it.

==================  ==========================================================
Patch               Change
==================  ==========================================================
01_regs.patch       ``rtl/hsr_regs.v``: 32-bit ``FRAME_COUNT`` that a write
                    loads, clearing writes for the four 16-bit counters, and
                    SLVERR for these writes and ``LANE_ERRORS[k]`` writes while
                    the core is in reset
02_model.patch      the reference model and its tests
03_tb.patch         the testbench reads its cases from the copy and gets the
                    operations of the ``counters`` run; its README describes
                    the run and how the timed writes are judged
04_gen_cases.patch  the case generator: the ``counters`` run, and
                    ``FRAME_COUNT`` wrapping instead of saturating
05_design.patch     ``+test=counters`` as the bench's twelfth run
==================  ==========================================================

The copy step also generates the ``counters`` cases from the patched model.
The other runs' cases come out of the patched generator byte for byte as
committed.

``unit/`` holds the unit bench of the patched register block and the faults
that it must catch (``unit/README.rst``): ``make unit-eco`` and ``make
unit-eco-test``.

The layout side of the ECO is ``make eco-plan`` and ``make eco-top``
(``scripts/eco_netlist.py``, ``flow/top/eco_counters.tcl``), described in the
floorplan ("Release 1.2 counter ECO") with its record in
``runs/eco_counters.rst``.
