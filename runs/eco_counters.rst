Counter ECO on release 1.1's top
================================

Release 1.2 mends the event counters (32-bit ``FRAME_COUNT`` that a write
loads, clearing writes for the four 16-bit counters, SLVERR for these writes
and ``LANE_ERRORS[k]`` writes in a core reset) as a functional ECO on
release 1.1's final top database. This record gives the ECO's estimate, the
trial runs that shaped the stage, and what failed on the way. The figures of
the release run are in ``runs/release_1_2_signoff.rst``.

Estimate
--------

The plan (``make eco-plan``) was read before the first sign-off run of the
ECO. It takes the cones of 106 changed registers (80 counter bits, 8 lane
clears, the 2 response bits and read data bits 31 to 16) and of 21 new
registers from the patched synthesis, and reuses 10 gates of the layout. The
first stage run removed 245 gates as dead and routed 833 nets again.

=====================  ==========================================  ======  ========
Figure                 Estimate                                    Bound   Measured
=====================  ==========================================  ======  ========
cells added            21 registers, 529 gates, 3 clock leaves,    650     592
                       5 reset and scan enable branches, about
                       35 split and repair buffers (593)
cells removed          245 dead gates                              260     245
cells moved            none                                        0       0
nets rerouted          833 nets whose wires the stage removes      1,300   1,210
=====================  ==========================================  ======  ========

The first bound on rerouted nets was 1,000, from the 833 nets alone. A trial
of the frozen and goal checks (``--only frozen,slack,electrical,goals``) read
1,196, because the router also rewires neighbours of the touched nets, and
the bound was set to 1,300 before the first whole sign-off run. The release
run's layout, with the final stage, reads 1,210. The other measured figures
are the release run's. Fill cells
are not counted: the fill of every gap that a new cell takes is placed
again, and 2,039 released fill cells give way.

Trials
------

Each trial ran the ECO stage on release 1.1's final database and then the
sign-off command on the result.

1. The first stage left 694 cells legalized to row 0, because
   ``insert_buffer`` put the fanout split buffers at the origin. Split
   buffers now start at the middle of their sinks.
2. The repair of slew and load resized a released reset-tree buffer
   (``rebuffer2696``), and its new width moved it; the stage stopped on its
   own check that no released cell moves. Released cells are now held
   untouchable during the repair.
3. The 32-bit increment is a ripple chain of 28 gates. After the first
   route the stage read -0.520 ns at slow (``frame_count[1]`` to
   ``frame_count[29]``); after a setup repair without margin the stage read
   +0.003 ns and the sign-off -0.122 ns on 4 endpoints. With a 0.3 ns setup
   margin on the repair the stage reads +0.346 ns and the sign-off +0.203 ns.
4. The first whole sign-off run failed equivalence on 18 registers
   (``s_axil_bresp[1:0]``, ``s_axil_rdata[31:16]``) and gate simulation of
   the ``registers`` and ``counters`` runs. The plan had reused gates by
   their structure in release 1.1's synthesized netlist, but the layout's
   repairs had put an inverter ahead of one of them (``_31730_`` now reads
   ``ctrl_enable`` through ``rebuffer9542``), so its function in the layout
   differed. Reuse is now keyed on the layout's own netlist.
5. The second whole run passed equivalence, RTL equivalence and gate
   simulation, but 65 nets had partial parasitics and power and IR could
   not run. The new registers had plain brackets in their names, while the
   database keeps the released ones escaped, so the extraction named pins
   that the netlist lacked. New registers now get the escaped names.
6. The third whole run passed all 25 checks that had ended when it was
   stopped during DRC, to leave the memory to the release run: among them
   parasitics, power, slack, equivalence, RTL equivalence, frozen and
   routing. Gate simulation, IR drop, mutants, DRC, LVS, goals and faults
   had not ended; gate simulation had passed in the second run on the same
   logic.

Timing through the new logic
----------------------------

From the third trial's sign-off timing reports (``func`` mode):

======================  =====================================================  ========
Check                   Worst path through new logic                           Slack
======================  =====================================================  ========
setup, slow             ``frame_count[1]`` to ``frame_count[29]``              +0.203 ns
setup, slow, before     the same path after the first route, in the stage       -0.520 ns
hold, slow              ``event_second[5]`` to ``frame_count[16]``             +0.341 ns
hold, fast              not among the 20 worst hold paths (worst +0.094 ns,    --
                        a released bus pipeline path, as in release 1.1)
======================  =====================================================  ========

Release 1.1's top had +1.178 ns of setup at slow, so the new increment is now
the top's worst setup path.

Clock arrival of the new leaves
-------------------------------

``make eco-clock-report`` in the release run (``runs/release_1_2_signoff.rst``),
each corner in a session of its own:

=================  ===========  ======  ==============  ==============  ==========
Leaf               Clock        Sinks   Sinks (ns)      Siblings (ns)   Difference
=================  ===========  ======  ==============  ==============  ==========
eco_clock_leaf_1   ``clk``      8       2.330, slow     2.273-2.281     +0.053
eco_clock_leaf_2   ``clk``      8       2.340, slow     2.280-2.289     +0.057
eco_clock_leaf_3   ``cfg_clk``  5       2.275, slow     2.279-2.284     -0.006
eco_clock_leaf_1   ``clk``      8       1.024, fast     0.993-0.998     +0.029
eco_clock_leaf_2   ``clk``      8       1.033, fast     0.996-1.001     +0.035
eco_clock_leaf_3   ``cfg_clk``  5       0.960, fast     0.961-0.964     -0.003
=================  ===========  ======  ==============  ==============  ==========

Each new leaf has 8 sinks or fewer, and its parent net went from 7 loads to
8. The top clock report on the ECO gives ``clk`` insertion 2.250 to 2.519 ns
at slow, with the release 1.1 spread of 0.269 ns.

Checks on the ECO's top
-----------------------

``make eco-checks`` passed every check on the working build and again in the
release run: equivalence with the patched RTL, the scan shift through all 8
chains (chain 0 now 3,223 flops, chain 3 3,232), both four-state checks, the
PHY rails (1.42 and 6.73 mV), the top clock report, the floorplan check (102
checks), the lane checks, the bus pipeline check, flat timing (setup +0.202
ns at slow, hold +0.082 ns func and +0.062 ns shift at fast), idle power
(6.66% at the typical corner, full load 156.76 mW) and the routed
active-lead check.

What was not checked
--------------------

- A register reset (``cfg_rst_n``) that falls in the cycle after a
  ``FRAME_COUNT`` write clears the write data while the load strobe still
  acts, so the counter loads 0 (interface description, meeting cases). The
  asynchronous reset reaches the ``clk`` counter through the write data in
  that cycle; no check times that path, as for the other core-facing
  settings that take the write data.
- The ECO's own mutant draw places no mutant in the new counter logic; its
  survivors are release 1.1's. The counter logic is covered by the
  ``counters`` run and by the unit bench's five faults instead.
