Idle power of the routed top
============================

The idle power of the top, with clocks running and no frames, is 6.59% of its
standard-cell power at full load in release 1.1, against the release's target
of 10% and the specification's limit of 15%. Release 1.0 gave 14.07%. Both
figures come from the ``workload`` run of the testbench on the routed
netlists of the top and of the four slices, at the typical corner
(``typ_1p20V_25C``) with the extracted parasitics of both levels, by the
method below. The section "Release 1.1" gives the new figures; the sections
after it are the release 1.0 measurement that found the causes.

You run the measurement with ``make idle-power`` and its bad-input test with
``make idle-power-test``, after both levels are routed.

Release 1.1
-----------

Release 1.1 puts the north-band pipeline (``u_bus_pipe``, four groups of
stages, one gate each) and the lane checks (``u_lane_checks``, one gate) on
clock gates (specification, "Power"). The method, workload, windows and
slice are those of release 1.0. From release 1.1 the script judges idle power
against 10%, holds full-load standard-cell power at or under release 1.0's
159.55 mW, and expects twelve clock gates, all shut through the idle window.

Run on the first release 1.1 top, routed at 15:20 on 23 December
(``final.v`` with MD5 ``8f1815c016b97e2a4335a5e39669f168``), with the
signed-off slice (``final.v`` with MD5 ``377aadc411b19dfe4c2fb1866959000f``),
simulator seed 1. The netlist run took 1,611 s with 4 threads.

::

   power: idle gate u_bus_pipe.group_enable[0] = 0, 0 changes, clock _00519_ = 0, 0 changes
   power: idle gate u_bus_pipe.group_enable[1] = 0, 0 changes, clock _00520_ = 0, 0 changes
   power: idle gate u_bus_pipe.group_enable[2] = 0, 0 changes, clock _00521_ = 0, 0 changes
   power: idle gate u_bus_pipe.group_enable[3] = 0, 0 changes, clock _00522_ = 0, 0 changes
   power: idle gate _01058_ = 0, 0 changes, clock _00527_ = 0, 0 changes
   power: full-load standard-cell power 156.63 mW, within the ceiling of 159.55 mW
   IDLE POWER PASS idle 6.59% of full-load standard-cell power at typ_1p20V_25C (limit 10%, the specification's 15%)

``_01058_`` is the lane checks' enable, which is combinational (training,
tail count or a clear) and so has no register name.

==========================  =========  =========  =======
Corner and release          Full (mW)  Idle (mW)  Ratio
==========================  =========  =========  =======
typical, 25 C, release 1.0  159.55     22.45      14.07%
typical, 25 C, release 1.1  156.63     10.32      6.59%
slow, 125 C, release 1.0    128.15     17.86      13.93%
slow, 125 C, release 1.1    125.85     8.31       6.60%
==========================  =========  =========  =======

Standard-cell power by share at the typical corner. The release 1.0 column is
the same script's judge on the reports of the release 1.0 run
(``runs/release_signoff.rst``); the shares are the script's own.

==================================  ==========  ==========  ==========  ==========
Share                               1.0 idle    1.1 idle    1.0 full    1.1 full
                                    (mW)        (mW)        (mW)        (mW)
==================================  ==========  ==========  ==========  ==========
top clock trees and gates           9.125       3.968       18.965      17.720
flops of ``u_bus_pipe``             6.285       0.026       8.636       8.677
flops of ``u_fifo``                 1.844       1.843       2.193       2.194
flops of the lane checks            1.639       0.011       1.913       0.095
flops of ``u_core.u_sequencer``     0.856       0.855       1.310       1.311
flops of ``u_capture``              0.736       0.802       0.661       0.716
flops of ``u_framer``               0.652       0.652       1.029       0.972
flops of ``u_regs``                 0.569       0.569       0.570       0.570
slice clock trees and gates         0.365       0.365       30.630      30.630
other top cells                     0.302       1.152       6.118       6.244
slice flops                         0.022       0.022       55.948      55.948
slice other cells                   0.006       0.006       12.611      12.611
all standard cells                  22.452      10.321      159.547     156.629
==================================  ==========  ==========  ==========  ==========

The bus pipeline's flops and the lane checks' flops fall to almost nothing,
and the top's ``clk`` tree loses the branches behind the five new gates: 5.2 mW
of tree power goes in idle. At full load the lane checks are stopped too,
since training is off in the workload, which is most of the 2.9 mW saved
there. Other top cells rose by 0.85 mW in idle: the routed top has 96 repair
buffers on the capture's ``in_data`` nets, which follow the PHY's data in
idle as well. What is left in idle is the ungated trees of ``clk``,
``pix_clk`` and ``cfg_clk``, the pixel FIFO (not gated, specification
"Power"), and the sequencer, capture, framer and register flops.

Method
------

The RTL run of ``workload`` places two windows from its own marks. The
full-load window covers frames 9 and 10 of the 14 steady frames, two frame
periods of 1,088 pixel clocks. The idle window starts 10 us after
``idle_start_ns``, when every unit has been off for at least one frame period,
and ends 1 us before ``idle_end_ns``.

==========  ==================  ===========
Window      Time (ns)           Length (us)
==========  ==================  ===========
full load   129,042 to 150,802  21.76
idle        206,402 to 220,402  14.00
==========  ==================  ===========

The same run then goes through the routed netlists with the kit's cell and
SRAM models, in two states from a random start, and dumps every net of the
top and of each slice in those two windows only. It must end with
``BENCH PASS`` and print the same marks, so the windows fall where the RTL run
put them. Before the power is read, the script checks that the enables of all
seven clock gates (``active_q`` in each slice, and the motion, broadcast and
merge enables of the sequencer) are low and never change in the idle window,
and that none of the gated clocks toggles there.

Power is reported for each window with the dump's activity on every pin of
its net. Standard-cell power is the total less the 24 SRAMs and the PHY, which
are reported apart. The annotated fraction must be at least 95% of the pins,
the share that the sign-off's own power check asks of a workload.

Results
-------

Run on the top routed at 22:43 on 22 December (``final.v`` with MD5
``3978815c9384e156e7575122f59df150``) and the signed-off slice (``final.v``
with MD5 ``377aadc411b19dfe4c2fb1866959000f``), simulator seed 1:

=========  ===========  ============  ==========  =========  =========
Window     Internal mW  Switching mW  Leakage mW  Cells mW   Macros mW
=========  ===========  ============  ==========  =========  =========
full load  107.350      52.488        0.030       159.868    108.913
idle       16.234       6.311         0.030       22.575     0.045
=========  ===========  ============  ==========  =========  =========

The first four columns are the standard cells of both levels. The last is the
24 SRAMs and the PHY.

::

   power: full window annotates 438391 of 438391 pins (100.00%)
   power: idle window annotates 438391 of 438391 pins (100.00%)
   power: idle gate u_slice0.active_q = 0, 0 changes, clock u_slice0._00321_ = 0, 0 changes
   full window groups in mW: Sequential 91.2034, Combinational 18.8181, Clock 49.8470, Macro 108.9129, Pad 0.0000
   idle window groups in mW: Sequential 12.6482, Combinational 0.2872, Clock 9.6393, Macro 0.0447, Pad 0.0000
   IDLE POWER PASS idle 14.12% of full-load standard-cell power (limit 15%)

A second run on the top routed at 00:38 on 23 December (``final.v`` with MD5
``d45a06c9f07c672850956ba1e39f9772``), with the same slice, gave 160.984 mW at
full load and 22.599 mW idle, 14.04%.
A third run, ``make idle-power`` on the final top after the ECO stage had
put 34 delay cells on the register-domain outputs (the layout of the top's
passing sign-off run, ``runs/top_signoff_whole.rst``), gave the same
160.984 mW and 22.599 mW, 14.04%, because those outputs do not toggle in
either window.

The netlist run took 25 minutes with 4 threads. Splitting the dump and the
two power sessions took under a minute together. The bench passed with 1,149
packets and 17 estimates checked.

Where the idle power goes
-------------------------

Almost all of the idle power is the free-running clocks and the top's own
flops that they still clock. Leakage is 0.03 mW at this corner.

==========================================  =======  =========
Share                                       Idle mW  Full mW
==========================================  =======  =========
``clk`` tree of the top (564 cells)         7.404    7.404
``pix_clk`` tree of the top (172 cells)     1.519    1.519
``cfg_clk`` tree of the top (41 cells)      0.296    0.296
unit trees behind the three top gates       0.000    9.929
flops of ``u_bus_pipe`` (2,278)             6.281    8.629
flops of ``u_fifo`` (848)                   1.846    2.197
flops of the lane checks (600)              1.640    1.913
flops of ``u_core.u_sequencer`` (312)       0.856    1.376
flops of ``u_capture`` (118)                0.734    0.662
flops of ``u_framer`` (236)                 0.652    0.992
flops of ``u_regs`` (322)                   0.569    0.570
slice clock trees and gates, all four       0.365    30.630
other top cells                             0.321    6.252
slice flops and other cells, all four       0.028    68.555
==========================================  =======  =========

The north-band bus pipeline is the largest single share. Its 2,278 flops sit
on the ungated core clock and keep 73% of their full-load power while idle.
All of it is the internal power of their clock pins, since their data does
not change. A gate on the pipeline that follows the slices' ``active`` could
save up to 6.3 mW, about 4 points of the ratio. The pixel-side flops of the
capture, the FIFO and the lane checks run on ``pix_clk``, which the PHY model
keeps running while no frame arrives. The slices are quiet, because their
trees stop at the gate. What is left there is the short tree ahead of it.

Limits of the method
--------------------

- The cells have no delay, so glitches are not counted. The full-load figure
  is therefore low, which makes the ratio pessimistic.
- Two states from a random start stand in for the real power-up state. From
  all X in four states the first column-table write never completed. That
  was a design fault of the register block, fixed since (run record
  "Four-state check of the routed netlists"), and the two-state run was kept
  as the sign-off's gate simulation does it.
- One seed and one full-load window. Frames 9 and 10 carry the same motion as
  the others, but a window with flushes or stalls was not measured.
- The ratio is judged at the typical corner. The slow corner is reported
  beside it (next section).
- The SRAMs and the PHY are left out of both sides. Together they draw
  0.045 mW while idle, 0.038 mW of it on the PHY's ``pix_clk`` output.

The script fails on a missing input, a Tcl error, a report that it can't read,
a window with no value change, a clock gate open in the idle window and an
annotation under 95%. ``make idle-power-test`` feeds it five bad inputs, and
each is rejected. The last is a copy of the dump with the motion gate's
enable set high in the idle window:

::

   power: full_as_idle was rejected (exit 1): IDLE POWER FAIL idle 100.00% of full-load standard-cell power (limit 15%)
   power: missing_netlist was rejected (exit 1): Error: idle_power.tcl, 15 power: POWER_TOP_NETLIST (...) is missing
   power: slice_scope was rejected (exit 1): IDLE POWER ERROR full window annotates 10.14% of pins, under 95.0%
   power: empty_window was rejected (exit 1): IDLE POWER ERROR the dump has no idle window
   power: gate_open was rejected (exit 1): IDLE POWER ERROR 1 clock gates are open in the idle window: u_core.u_sequencer.motion_gate_enable

The slice parasitics do reach all four slices. Without them the full-load
switching power of each slice falls from 7.9 to 3.7 mW, the same in every
slice.

Gates held open
---------------

A third netlist run forced all seven gates open from the start of the idle
window to the end of the run (``make idle-power-activity
POWER_PLUSARGS=+hold_gates_open``). The bench still passed, and the
measurement refused the dump, because every gated clock toggled through the
idle window:

::

   power: idle gate u_slice0.active_q = 1, 0 changes, clock u_slice0._00321_ = 0, 3584 changes
   IDLE POWER ERROR 7 clock gates are open in the idle window: u_core.u_sequencer.broadcast_gate_enable, ...

Read by hand, that window gives 120.530 mW of standard-cell power, 75.4% of
full load. The gates therefore take 98 mW, or 81%, off the idle power. Most of
it is the slice trees (30.6 mW) and slice flops (42.9 mW). This run takes
half an hour, so it is not part of ``make idle-power-test``.

Slow corner
-----------

``make idle-power`` now also reports both windows at the slow corner
(1.08 V, 125 C) from the same activity, and judges only the typical one,
which is the specification's corner for this limit. On the windows above
(same routed netlists and parasitics):

===================  ===========  ===========  ==========  =======
Corner               Full (mW)    Idle (mW)    Leakage     Ratio
                                               idle (mW)
===================  ===========  ===========  ==========  =======
typical, 25 C        160.98       22.60        0.030       14.04%
slow, 125 C          129.29       17.97        0.135       13.90%
===================  ===========  ===========  ==========  =======

Leakage at 125 C is 4.5 times that at 25 C in the kit's Liberty, but still
under 1% of the idle power, so the slow corner's lower switching energy
brings its ratio slightly down. The parasitics are the layout flow's single
extraction at both corners. The slow figure is not judged against the limit.

In the release run (``runs/release_signoff.rst``), on the routed netlists of
the register-block fix, the typical corner gave 14.07% (22.45 of 159.55 mW)
and the slow corner 13.93% (17.86 of 128.15 mW).
