Flat timing across both levels
==============================

The top ``hsr_top`` was timed flat with the routed slice netlist in each of
``u_slice0`` to ``u_slice3`` and the slice's parasitics read into every copy,
so that paths into, inside and out of the slices are timed on their own wires
and clock trees instead of the slice's timing view. The run reads the
Liberty of one corner per session, the mode's SDC with its 5% derates on
cells and nets, and propagated clocks, as sign-off does. You start it with::

   make flat-timing        # four sessions, slow and fast, func and shift
   make flat-timing-test   # the same script on three bad inputs

Each session writes its log, ``summary.tsv``, the worst path of each group in
full (``worst_paths.rpt``), the violators of each check, the annotation
report and the ``check_setup`` report under ``build/flat_timing/<mode>_<corner>/``,
and the target joins the summaries into ``build/flat_timing/summary.tsv``.
It fails on any negative slack, on a loaded net without parasitics, on an
unclocked or unconstrained endpoint, on a missing input and on a report that
it cannot read.

Inputs
------

By default the run reads the sign-off command's own outputs of the whole runs
of both levels (``build/signoff/<level>/layout/final.v`` and
``parasitics/<corner>.spef``), so ``make signoff`` times the netlists and
parasitics that its own runs of the two levels have just judged. The current
figures come from those inputs: the sections "On the sign-off parasitics of
both levels" and "After the ECO" for release 1.0, and "Release 1.1" for the
release 1.1 layout. Only the first results below ("Results" and "Flat against
the levels") are older. They were taken before the top had a whole sign-off
run, with the top from the layout flow as the table gives. You can name other
inputs with ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST``,
``FLAT_SLICE_SPEF`` and ``SIGNOFF_OUT``.

=========  ==============================================  ==================================================
Level      Netlist and parasitics                          Made by
=========  ==============================================  ==================================================
top        ``build/hsr_top/final.v``, ``final.spef``       the last top route (``runs/top_route.rst``, WNS
                                                           +1.237 ns), one extraction for both corners
slice      ``layout/final.v``,                             the slice's whole sign-off run (SIGNOFF PASS,
           ``parasitics/slow_1p08V_125C.spef`` and         ``runs/slice_signoff_pass.rst``), maximum RC at
           ``fast_1p32V_m40C.spef``                        the slow corner and minimum RC at the fast one
=========  ==============================================  ==================================================

The cells come from the platform's copy of the kit Liberty, which sign-off
also reads, the memories from the kit (the fast view at -55 C) and the PHY
from ``views/phy``.

Results
-------

Every path is put in a group by where its startpoint and endpoint lie. Each
endpoint counts once, with its worst path, so the groups add up to the
timer's own worst slack and TNS, which the script checks. Recovery and
removal are counted with setup and hold. The setup side has 78,451
endpoints: 30,285 in the top, 31,780 in the slices, 16,000 from the top into
a slice (mostly the slice resets), 274 from a slice to the top and 112 from
the PHY.

Setup slack in ns:

==============  ========  ========  ==========  ==========
Group           func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
top             +1.236    +3.142    +22.453     +27.964
slice           +0.396    +4.792    +32.584     +36.980
top to slice    +1.247    +4.866    +25.358     +29.022
slice to top    +4.218    +5.386    +30.155     +31.139
PHY             +7.009    +7.005    +6.389      +6.792
==============  ========  ========  ==========  ==========

Hold slack in ns:

==============  ========  ========  ==========  ==========
Group           func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
top             +0.355    +0.118    -0.015      -0.049
slice           +0.260    +0.082    +0.260      +0.082
top to slice    +0.646    +0.208    +0.646      +0.208
slice to top    +0.827    +0.278    +0.842      +0.276
PHY             +0.333    +0.552    none        none
==============  ========  ========  ==========  ==========

Both functional sessions pass. Both shift sessions fail on hold at the top's
own output ports in the register domain. At the slow corner only ``irq``
misses (-0.015 ns). At the fast corner 17 ports miss with a TNS of -0.237 ns:
``irq`` (-0.049 ns), ``s_axil_bvalid``, ``s_axil_bresp[0]`` and 14 bits of
``s_axil_rdata``. The PHY has no hold check in shift, because the SDC bounds
its outputs there without one. Every loaded net was annotated. The 576
drivers without parasitics are the memory read-data pins that nothing reads.
``check_setup`` lists ``u_cfg_reset_sample.stage[0]`` as unconstrained in
func, since its hold check is removed by ``set_false_path -hold``. The run
accepts it because its setup side is bounded to 5 ns.

Each session took 6 to 8 s alone and 8 to 12 s with all four side by side (about
1.8 GB each, 4 threads), so the whole target takes 9 to 13 s.

Flat against the levels
-----------------------

Inside the slice, flat timing gives exactly the slack of the slice's own
sign-off run on the same parasitics: setup +0.396 ns at the slow corner
(``u_delay.word[43]`` from the delay memory) and hold +0.260 ns (slow) and
+0.082 ns (fast) into ``u_bank_a_even``. The slice's sign-off slack of
+0.345 ns setup and +0.247 ns hold at the slow corner comes from its port
budgets of 4.5 ns (``rst_n`` recovery and ``active``), which the top meets
with room in flat (+1.247 ns and +0.646 ns).

For the top, the same session was run with the slice's routed timing view
(``build/hsr_slice/final/views``) in place of its netlist and parasitics, on
the same top netlist and SPEF. Flat is worse than that level run here (slack in
ns):

==============================  ========  ========  ========================================
Check, mode, corner             Level     Flat      Worst endpoint in flat
==============================  ========  ========  ========================================
hold top, shift, fast           -0.021    -0.049    ``irq`` (17 endpoints, level 1)
hold top, shift, slow           +0.056    -0.015    ``irq``
hold top, func, fast            +0.133    +0.118    ``m_axis_tdata[126]``
hold top to slice, func, fast   +0.253    +0.208    ``u_slice2/in_col_index[0]``
hold top to slice, func, slow   +0.740    +0.646    ``u_slice2/in_lane_data[12]``
setup slice to top, func, slow  +4.416    +4.218    ``u_bus_pipe.stage0_return_align1[41]``
setup top, func, fast           +3.160    +3.142    ``m_axis_tready`` into the stream FIFO
==============================  ========  ========  ========================================

Two causes account for these. The port budgets count from the register
nearest the mean ``clk`` arrival, which ``at_mean_arrival`` picks among all
registers. At a level that means the top's own flops, but flat it takes the
slice flops as well, and at three of the four corners and modes it picks one
inside a slice (``u_slice0/u_divider_a.g_stage[14].side[7]`` in shift at the
fast corner). The top's output paths share less of the clock tree with that
register, so they get less reconvergence credit (0.019 ns against 0.035 ns at
``irq``), and the later slice arrivals with sign-off's wires move the
reference later. With the level run's reference pin written into a copy of
the shift SDC, flat reads -0.021 ns at ``irq`` at the fast corner, as the
level run does. Note that a hold budget of 0 ns at the outputs leaves no room
for such a move.

The slice's timing view was written from the layout flow's single extraction,
while sign-off extracts each corner apart. With the flow's slice SPEF in
place of sign-off's, flat matches the view at the slice ports (+0.253 ns and
+0.740 ns hold into the slice, +4.415 ns setup out of it). With sign-off's
slice parasitics, hold into the slice is 45 ps (fast) and 94 ps (slow)
smaller than the view predicts.

The shift hold miss at ``irq`` at the fast corner is already in the level run
on the flow's top SPEF, while sign-off's own extraction of earlier routes of
the top gave +0.043 ns and +0.060 ns there. Whether the top misses in shift
must therefore be decided on the top's sign-off parasitics.

The worst path of the shift run at the fast corner ends as follows::

   0.835 ^ u_regs.irq$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   1.027 ^ irq (out)
   1.027   data arrival time
   1.045 ^ u_slice0/u_divider_a.g_stage[14].side[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   1.095   clock uncertainty
   1.076   clock reconvergence pessimism
   1.076   output external delay
  -0.049   slack (VIOLATED)

On the sign-off parasitics of both levels
-----------------------------------------

Once the top had a whole sign-off run (``runs/top_signoff_whole.rst``), the
default inputs existed, and ``make flat-timing`` read both levels' netlists
and parasitics from the sign-off command's own outputs. A first run failed
because the sign-off extraction writes no parasitics for the eight unread
input ports (``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``,
``s_axil_wstrb``), which the script then counted as unannotated nets. Such a
port has no load, so the script now skips it as it skips unloaded cell
outputs. Slack in ns (9 to 10 s a session):

==============  ========  ========  ==========  ==========
Setup           func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
top             +0.845    +3.396    +22.352     +28.323
slice           +0.396    +4.792    +32.584     +36.980
top to slice    +1.368    +5.045    +25.342     +29.145
slice to top    +3.573    +6.126    +35.761     +38.313
PHY             +7.131    +7.054    +6.533      +6.858
==============  ========  ========  ==========  ==========

==============  ========  ========  ==========  ==========
Hold            func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
top             +0.373    +0.127    +0.024      -0.009
slice           +0.260    +0.082    +0.260      +0.082
top to slice    +0.565    +0.176    +0.579      +0.180
slice to top    +0.607    +0.261    +0.607      +0.261
PHY             +0.308    +0.552    none        none
==============  ========  ========  ==========  ==========

Three sessions pass. In shift at the fast corner, three output ports of the
register domain miss hold: ``irq`` (-0.009 ns), ``s_axil_rdata[29]``
(-0.002 ns) and ``s_axil_rdata[28]`` (-0.000 ns). The top's own sign-off run
reads +0.013 ns at ``irq`` there, so the difference is the moved reference
register described above.

In shift, the register domain is clocked 0.3 ns ahead of the core, because
the tester's inputs reach its flops with no hold budget, and the same lead
costs its outputs their hold. The level run leaves +0.120 ns of hold on those
inputs (``u_cfg_reset_sync``) and +0.013 ns on the outputs, so a lead about
0.05 ns smaller would serve both. Three clock tree runs tried it on the same
placement. The test input of ``u_cfg_clock_mux`` hangs on a core tree net,
and the nets near the mux reach its pin 0.19 ns apart (1.351 and 1.537 ns),
while one ``sg13g2_buf_1`` or ``sg13g2_buf_4`` ahead of the pin adds 0.149
or 0.191 ns at the slow corner. Each change therefore moved the lead by 0.15
to 0.19 ns, which is more than the 0.13 ns window between the two limits and
would have broken hold on the inputs, so none was kept. The outputs were
mended after routing instead, as the next section shows.

After the ECO
-------------

The ECO stage of the top (``doc/floorplan.rst``, ECO) puts a delay cell ahead
of the buffer of every output whose hold in shift lies under 0.06 ns on the
flow's extraction, 34 outputs in all. On the sign-off parasitics of the
top's passing whole run (``runs/top_signoff_whole.rst``) and the slice's,
``make flat-timing`` then passes in all four sessions (7 s each):

==============  ========  ========  ==========  ==========
Hold            func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
top             +0.373    +0.127    +0.181      +0.025
slice           +0.260    +0.082    +0.260      +0.082
top to slice    +0.565    +0.176    +0.579      +0.180
slice to top    +0.607    +0.261    +0.607      +0.261
PHY             +0.308    +0.552    none        none
==============  ========  ========  ==========  ==========

Setup is unchanged from the table above to within 1 ps (+0.396 ns in func at
the slow corner, inside the slice). The worst hold in shift at the fast
corner is no longer an output port but the shift path from
``u_fifo.read_gray[2]`` into ``u_fifo.g_pointer_sync[2].u_read_pointer_sync.stage[0]``.

Release 1.1
-----------

``make signoff`` of release 1.1 (``runs/release_1_1_signoff.rst``) read the
netlists and parasitics of its own whole runs of both levels. All four
sessions pass (7 to 8 s each):

==============  ========  ========  ==========  ==========
Slack (ns)      func      func      shift       shift
                slow      fast      slow        fast
==============  ========  ========  ==========  ==========
setup, all      +0.396    +3.401    +5.971      +6.620
hold, all       +0.260    +0.082    +0.200      +0.029
hold, PHY       +0.470    +0.622    none        none
==============  ========  ========  ==========  ==========

The worst setup is inside a slice, which is unchanged. The capture hold from
the PHY rose from +0.278 and +0.532 ns in release 1.0, with the pixel tree's
insertion (``runs/release_1_1_signoff.rst``).

Bad inputs
----------

``make flat-timing-test`` runs the script at the slow corner in func on three
bad inputs. Each must end in a FAIL verdict with its own message, and all
three did (13 s):

==============================================  ====================================================
Input                                           Verdict
==============================================  ====================================================
slice SPEF read into ``u_slice2`` twice and     17,652 nets without parasitics, first a driver in
never into ``u_slice3``                         ``u_slice3``
``clk`` period cut from 7.8125 to 5.0 ns in a   setup -3.862 ns on 18,219 endpoints
copy of the SDC
top SPEF path that does not exist               missing file
==============================================  ====================================================

Not run
-------

The typical corner is not timed. Pulse width, slew, capacitance and fanout are
not checked flat, because sign-off checks them at each level.
