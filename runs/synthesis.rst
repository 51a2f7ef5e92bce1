First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (``slow_1p08V_125C``) from
the RTL of commit 949d0a5 with ``make synth``, the slice alone and the top
with the slice as a black box. The SRAMs and the PHY come from their slow
Liberty views. Every register of the RTL is kept, so the counts below are
what the layout starts from, before scan flops, clock tree and repair
buffers.

Results
-------

=========  =======  =========  ===============  ========  ========  =============
Level      Cells    Registers  Cell area (um2)  WNS (ns)  TNS (ns)  Estimate (ns)
=========  =======  =========  ===============  ========  ========  =============
hsr_slice  13,069   3,887      274,415          +0.067    0         +0.05
hsr_top    38,684   9,943      751,016          -1.128    -155.0    +0.007
=========  =======  =========  ===============  ========  ========  =============

Cells and area are standard cells only. The slice adds 5 SRAMs and the top 4
SRAMs, the PHY and the 4 slices. WNS and TNS come from the synthesis report,
which times ideal clocks with wires by fan-out and no buffering. The estimate
column is the synthesis tool's own figure with estimated wires, clock tree and
port buffers, which it built against.

All four slices and the top together hold 90,960 standard cells.

Against the estimates
---------------------

The slice has 13,069 cells against the estimate of 21,000 (38% fewer), at
21.0 um2 a cell. Its registers are mostly in the two dividers (915 and 898),
the divider queues (671) and the delay reorder (294). The four bank update
pipelines hold 132 each. The accumulators, the delay line and the frame all
live in the SRAMs, so the slice logic is small. A slice outline sized for
21,000 cells at 20 um2 would therefore sit well under 62% utilization, so the
height must come from the measured area.

The top has 38,684 cells against the estimate of 32,000 (21% more), at
19.4 um2 a cell. By registers, the motion unit holds 2,705, the north-band
pipeline 2,268 (four stages of the step bus to four slices and the aligned
result return), the merge 1,651 (its packet FIFO is built from flip-flops),
the broadcast 879 and the pixel FIFO 848. The pipeline and the flip-flop
FIFOs explain most of the excess.

Both levels are well inside the locked ceilings (42,000 cells for the slice
and 64,000 for the top) and the 1.5 times margin of the size check.

Worst paths
-----------

At the top every failing endpoint is in ``u_core.u_motion``. The worst runs
from ``u_sad.difference_first`` through a fan-out of 33 accumulators and a
25-bit add into ``u_sad.sad[298]``:

::

   Endpoint u_core.u_motion.u_sad.sad[298]$_DFF_PP0_/D, slack -1.1278
   Endpoint u_core.u_motion.u_fit.pair_sum[24]$_DFFE_PP0P_/D, slack -1.1132
   Endpoint u_core.u_motion.u_fit.numerator[28]$_DFFE_PP0P_/D, slack -1.0162

The estimate, which buffers the fan-out, meets the same path by 7 ps after
31 cells. A trial on the motion RTL from before commit 64d900b, which
pipelined the SAD and the fit, gave -2.34 ns in ``u_fit.difference``. Placement will show whether the
remaining fan-out is repaired, and a further register after the difference
is the fallback.

In the slice the worst path is the bank forward and 22-bit add,
``u_accumulate.u_update_b_even.newer_enable`` to ``newer_data[31]``, 29 cells
with +0.067 ns. This is the one-cycle accumulate that the plan names as a
risk, and it has no room for long wires to the bank macros.

Checks on the netlists
----------------------

``make equiv-slice`` proved the slice netlist equal to its RTL:
``Verdict: EQUIVALENT (exit 0)``. The same job on a copy of the netlist with
one NAND2 changed to a NOR2 ended with ``NOT-EQUIVALENT (exit 1)`` at
``u_accumulate.u_bank_a_even.u_macro.B_DIN[12]``, so the script failed as it
should. ``make lint`` passed, and failed with ``LINT-002`` on an RTL copy with
one undriven wire.

``signoff run --early`` on each netlist ended in ``SIGNOFF PARTIAL`` with
lock, sdc, constrained and exceptions passed. At the top it first failed
``sdc`` because no port budget named the scan ports in functional mode
(``scan_in[0] ... no [[timing.port]] gives input_ns``). The top's
configuration now gives them a fifth of the period, as the tester budget does
in shift.

Not checked
-----------

Hold is not timed at synthesis. A separate timing of the top netlist showed
the SRAM data inputs short of their 0.9 ns hold requirement by up to 0.65 ns
(0.79 ns in the slice), which the layout must repair. The top was synthesized
without a slice timing view, so the paths into and out of the slices are
timed against the tool's guesses. The top's equivalence was not run.
