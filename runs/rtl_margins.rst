RTL changes for placement margins
=================================

The first placements of both levels met setup, but with thin margins on
four paths: the core reset at the top, ``m_axis_tready`` into the stream
output registers, the SAD accumulation in the motion unit, and the pixel
from the slice's delay unit into the bank multipliers. Each was changed in
the RTL without changing any port or the cycle behaviour at the ports, and
both levels were synthesized again at the slow corner. You can repeat the
path figures with ``make synth`` and ``make paths``, which reports the paths
listed in ``runs/named_paths.tsv``. The report lines behind the figures are
in ``tools/excerpts/rtl_margins.txt``.

Core reset
----------

``u_core_reset_sync`` drove 8,772 reset pins and the four slices' ``rst_n``
in one cycle, across the whole die. Each region now releases through a
flop of its own (``hsr_reset_stage``), cleared at once by the synchronized
reset and set on the next ``clk`` edge, so the synchronizer drives only the
ten stages. Scan mode bypasses each stage, as it does the synchronizers.

=======================================  ===========
Stage                                    Reset pins
=======================================  ===========
``u_core.u_motion_reset``                2,737
``u_core.u_merge_reset``                 1,797
``g_slice_reset[0]`` (slice 0, stage 0)  970
``u_core.u_broadcast_reset``             879
``u_front_reset`` (FIFO read, framer,    852
lane checkers)
``g_slice_reset[1]``                     699
``g_slice_reset[2]``                     436
``u_core.u_sequencer_reset``             311
``g_slice_reset[3]``                     173
``u_regs_reset``                         96
=======================================  ===========

Every stage takes the same edge, so all regions leave reset together, one
``clk`` cycle later than before. The stage of slice s feeds that slice's
``rst_n`` and the bus registers above it. Assertion stays asynchronous.
The pins that ``rst_n`` and ``cfg_rst_n`` reach directly are the same
synchronizers as before, so the reset exceptions of the functional
constraints still hold.

Stream ready
------------

``m_axis_tready`` went through the FIFO's beat pointer and its 8-to-1 read
select before the output registers. The FIFO now pops into a skid register
whenever the skid register is free, which depends on registers alone, and
``tready`` only chooses whether the output registers load the skid beat, the
popped beat or nothing. A beat stays counted until the port takes it, so
the drop rule is unchanged. The 146 output registers still take ``tready``,
which no registered AXI4-Stream output can avoid, and synthesis strings that
fanout as a chain of small inverters that the layout's repair rebuilds.

SAD accumulation and bank multiply
----------------------------------

The column-16 load select of the SAD drove all 825 sum bits through three
inverter levels. Each of the 33 shifts now has its own copy, which drives 25
bits through one inverter. In the slice, each bank now registers the pixel
and its share beside the multiply in place of the ``product_2`` stage, so
the product still reaches the add in the third cycle of the step and the
slice's latency is unchanged.

Results
-------

Slacks are at the slow corner. "Ideal" is the synthesis report with ideal
clocks and wires by fanout, before any buffering, and "estimate" is the
synthesis tool's own figure with estimated wires, buffers and clock tree.

=====================================================  ====================  ====================
Figure                                                 Before                After
=====================================================  ====================  ====================
slice cells, registers                                 13,227, 3,888         13,168, 3,892
slice standard-cell area (um2)                         275,962               275,835
slice WNS and TNS, ideal (ns)                          -0.390, -0.81         -0.152, -0.21
slice estimate (ns)                                    +0.17                 +0.16
``u_delay.pixel_a`` into ``u_update_a_odd``            23 cells, +0.84       0 cells, +7.01
worst path into the multiply, ideal                    -0.390, 23 cells      +0.150, 23 cells
top cells, registers                                   38,773, 9,956         39,464, 10,144
top standard-cell area (um2)                           751,891               765,157
top WNS and TNS, ideal (ns)                            -1.766, -373.1        -2.281, -526.0
top estimate (ns)                                      +0.03                 +0.01
reset pins on the largest release net                  8,772                 2,737
``m_axis_tready`` to ``m_axis_tdata``, gates other     6                     3
than inverters and buffers
``m_axis_tready`` to ``m_axis_tdata``, estimate (ns)   +0.250                +0.208
inverters on the SAD load select                       3                     1
SAD accumulation, estimate (ns)                        +0.034                +0.015
=====================================================  ====================  ====================

The slice's worst path is now the bank forward and add into
``u_update_b_odd.newer_data`` (-0.152 ns ideal), the one-cycle accumulate
that was already second. The multiply runs entirely between flops of its
own bank.

Synthesis spends any spare time on area until its estimate just meets the
period, so the top's slacks at synthesis don't show the gains. The SAD adds
became slower ripple adders where the load select left time, which is why
the top's ideal WNS and TNS are worse. The gains are in structure: shorter
nets, fewer gates behind ``tready`` and no reset net across the die. Only
the next placement can measure them.

Checks
------

The top-level testbench passed all nine runs on the committed bench, and
the unit benches of the slice, the top I/O, the core and the motion unit
passed. The four-state reset check passed, and its self-test still caught
the unreset design. Lint is clean, and the new slice netlist was proved
equal to its RTL.

The equivalence checker, started from a reset, proved the new RTL of the
slice, of the stream FIFO and of the SAD unit equal to netlists of the old
RTL. So the slice latency and the stream port are cycle for cycle as
before. The same slice job failed on a copy of the old netlist with one
NAND2 changed to a NOR2, and the FIFO job failed on an RTL copy that
ignored the skid register. A random simulation of the old and new FIFOs
side by side (one million cycles with random pushes, stalls and resets)
also found no difference at the port, including ``tdata`` while ``tvalid``
is low.

Not checked
-----------

Neither level was placed again, so the margins at placement are unmeasured.
The top as a whole was not proved equal to its old RTL, because the reset
release now comes one cycle later. The sign-off crossing check needs the
final layout and was not run. Scan shift through the new reset stages was
not simulated.
