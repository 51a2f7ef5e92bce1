First clock tree and routing of the slice
=========================================

The slice was taken from ``placed.def`` through the clock tree, routing,
fill, GDS and routed views. The first runs used the placed netlist of 3,888
flops. The placed netlist was rebuilt from newer RTL during the work
(13,168 cells, 3,892 flops), and the final runs used that one.

Memory clock lead
-----------------

The tree builder balances the memory clock pins with the registers. Two
trials moved the nine memory clock pins onto a net of their own, driven by
a buffer on the clock gate output, and built the register tree first:

======================================  ==================  ===============
Memory branch                           Memory pins (ns)    Lead (ns)
======================================  ==================  ===============
own tree, balanced                      1.32                about 0
own tree, insertion delay ignored       1.15                0.25
one buffer, repeaters by wire length    0.93 to 2.91        negative
======================================  ==================  ===============

The clock gate output reaches 0.5 ns after the port, and the registers sit
about 0.85 ns below it, so no memory branch from the gate could lead by
0.5 ns. The stage now sets a latency of -0.65 ns on the memory clock pins
and has the tree build it as skew, which delays the registers instead:

::

   clock: 3888 registers, insertion 1.801 to 2.038 ns, mean 1.937 ns, spread 0.237 ns
   clock: 9 memory pins lead the registers by 0.634 to 0.756 ns

That was on estimated wires after the tree. On the routed slice the lead is
0.646 to 0.675 ns and the register spread 0.173 ns. The same stage run in
OpenROAD, whose tree builder has no such option, left the memories -0.03 to
0.06 ns ahead, and the clock report failed it.

Global route overflow
---------------------

The first route took the layer adjustments that shorten detailed routing on
large IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The global
route ended with overflow on the vertical layers, tightest at the east edge
of the delay memory, where the side strip carries the front end's routes to
the lanes:

::

   Metal2           52888         30017           56.76%             0 / 10 / 2739
   Total           612592        196085           32.01%             6 / 13 / 3758
   [INFO GRT-9011] Tightest area (0.0, 1296.0) (28.8, 1324.8) um: 133% of what detailed routing can fill

Detailed routing took 22 s on this slice, so the adjustments buy nothing
and only take capacity. With 0.05 on every layer, 58 gcell edges were still
over, all along the same memory edge. Without adjustment, as at placement,
the global route has no overflow and uses 21% of the tracks.

Sign-off findings
-----------------

Sign-off's layout and timing checks on the first final netlist found three
faults, each mended in the routing stage:

* 93 input nets had no parasitics, because the diode instances were named
  after their pins with brackets, which the SPEF reader takes for a bus
  index (``instance input_diode_col_index\[0\]:A not found``). The diodes are
  now named with the brackets replaced.
* 7 output pins met logic with no buffer, where the port register also feeds
  the slice. Such pins now get a ``sg13g2_buf_2``.
* 11 pins were over the 300 fF load limit at the slow corner, worst
  ``rebuffer1388/X`` at 367.5 fF, because sign-off extracts 12% more
  capacitance there than the flow's estimates. The stage now repairs load
  limits on the extracted wires, with a 20% margin, and routes the changed
  nets again. One round left ``max_cap389/X`` at 331.6 fF, a buffer of that
  round whose net was routed longer, so two rounds are run.

Results
-------

=========================  ========  ========  =========  =========  ========  ===
Run                        WNS (ns)  TNS (ns)  Hold slow  Hold fast  Overflow  DRC
=========================  ========  ========  =========  =========  ========  ===
tree, 3,888 flops          +0.460    0         +0.184     +0.099
route, notes' adjustments  +0.373    0         +0.195     +0.088     3,758     0
route, 0.05 adjustment     +0.487    0         +0.182     +0.073     58        0
route, no adjustment       +0.442    0         +0.188     +0.076     0         0
tree, 3,892 flops          +0.298    0         +0.223     +0.096
route, 3,892 flops         +0.423    0         +0.158     +0.056     0         0
sign-off, 3,892 flops      +0.339    0         +0.253     +0.082     0         0
=========================  ========  ========  =========  =========  ========  ===

WNS is at the slow corner. The flow's figures are on its own extraction, at
nominal RC. Sign-off extracts with maximum RC at the slow corner and minimum
RC at the fast one. Antenna checks found no violation after routing.

Sign-off's placement, macro, grid, routing, antenna, parasitics, corner,
slack, clock and electrical checks pass on ``final.def``. Its mean register
latency is 1.770 ns and its skew 0.253 ns at the slow corner. The
equivalence checker proves ``final.v`` equal to the RTL with ``scan_en`` at
0, as for the placed netlist.

The kit's DRC deck (``run_drc.py`` without the extra rules and density)
found 1,024 markers on ``final.gds``, all of rule ``metal1_pin_Offgrid`` and
all inside the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` layout, on pin
shapes such as the one at (687.481, 34.2) in the macro. Nothing was found in
the slice's own cells and wires. The density rules were not run, because the
slice has no metal fill yet.

Not run yet: LVS, IR drop and power, the gate-level bench on ``final.v``, and
the top on the routed slice views.
