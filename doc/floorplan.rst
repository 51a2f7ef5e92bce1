Floorplan
=========

Orographic-HSR is laid out in two levels. The slice ``hsr_slice`` is hardened
once and placed four times in a row at the top ``hsr_top``, under a north band
that carries the step bus, and beside a west column that holds the PHY, the
capture, motion, broadcast and registers. The scripts in ``flow/`` derive
every size below from the netlist and the settings in
``flow/<level>/config.tcl``, so the outline followed the measured cell area
until RTL freeze. The figures here are those of the frozen netlists (13,168
slice cells and 39,424 top cells at synthesis), and the outlines they give
are now fixed limits of the specification ("RTL freeze"): the slice die of
864.48 x 1,614.06 um (1,395,322.6 um2, at most 1,395,350) and the top die of
4,178.88 x 2,090.34 um (8,735,280.0 um2, at most 8,735,300, with a width
over height of 1.999 against 1.99 to 2.01). A change of the netlist that
moves the outline now fails sign-off.

You build and check both levels with::

   make layout            # floorplan, placement and views of the slice, then the top
   make check-floorplan   # the placed layouts against the targets below
   make pictures          # doc/images/hsr_slice_placed.png and hsr_top_placed.png

Each stage writes its DEF, log and reports under ``build/<level>/``, and make
restarts from the stage whose script or input changed.

.. image:: images/hsr_slice_placed.png
   :width: 30%

.. image:: images/hsr_top_placed.png
   :width: 65%

Slice
-----

The slice is as narrow as its widest memory allows. The delay memory is
784.48 um wide, and a 10 um halo and a 60 um side strip for the vertical
routes between the front end and the lane bands are added beside it. The
strip holds 125 tracks on each of Metal2 and Metal4, which covers the roughly
165 nets that run from the front end to the lanes and back. With the width
rounded to the 0.48 um site and a 4.8 um margin on each side, the die is
864.48 um wide.

The height follows from the cell area at 62% utilization, where utilization
is the cell area over the rows, that is the core less the memories and their
halos. The flops are swapped for their scan twins before the outline is
sized, so the 332,411 um2 of cells include the scan area. The memories with
their halos block 814,071 um2 of the core (back-to-back pairs share one halo
gap, and the bottom bank's lower halo lies outside the core). The core is
therefore 1,598.94 um high after the bands are rounded to 3.78 um rows, and
the die is 864.48 x 1,614.06 um. The rows hold 545,706 um2, which puts the
floorplan at 60.9%.

From north to south, the slice holds:

==================  =============  ===========  =================================
Band or memory      Orientation    Height (um)  Pins face
==================  =============  ===========  =================================
front end                          120.96
``u_delay_mem``     MX             191.34       north, to the front end
``u_bank_a_even``   R0             219.77       south, into lane A's band
lane A band                        189.00
``u_bank_a_odd``    MX             219.77       north, into lane A's band
``u_bank_b_even``   R0             219.77       south, into lane B's band
lane B band                        189.00
``u_bank_b_odd``    MX             219.77       north, into lane B's band
==================  =============  ===========  =================================

The memories sit on the west edge of the core with the side strip on the
east. The free height is shared out as 24% for the front end and 38% for each
lane band.

Every pin is on the north edge on Metal4, with ``clk`` in the middle. Each
register that takes an input port on its D pin, or drives an output port, is
fixed in the rows under its pin (at most 40 um along the edge from it) for
the first timing-driven placement, and released for legalization after it.
Routing uses Metal2 to Metal5.

The grid has Metal1 rails under the rows, TopMetal1 straps of 4 um at a 60 um
pitch across the whole slice, which are the slice's supply pins, and Metal5
straps of 2 um at a 20 um pitch over each memory, joined to the memory's
Metal4 supply pins and to the TopMetal1 straps.

Top
---

The die is 2:1. Its width is the 620 um west column, then the four slices at
a pitch of 884.64 um (the slice width and a 20.16 um channel on its east
side), which is 4,178.88 um. Half of that, rounded to rows, gives a height of
2,090.34 um. The core is inset 4.8 um from the die edges, as in the slice, so
that no rail or via of the grid reaches past the die. The slices sit 22.68 um
above the south edge, which leaves a north band of 446.04 um of rows over
them. The channels between slices are 20.16 um, within the 30 um limit, and
hold no rows.

The PHY sits in the southwest corner of the die at (0, 0), unrotated, with
its signal pins on its east side. Its 20 um keep-out holds no rows. The strip north of
the PHY is closed to signal wires on Metal1 to TopMetal1, and the strip east
of it is closed on Metal1, Metal2, Metal4 and TopMetal1 from 2 um beyond the
pins, so that only horizontal wires on Metal3 and Metal5 reach the pins.
Only core power on TopMetal2 crosses the PHY.

Each capture register is fixed in the row of the PHY pin that feeds it, from
the east edge of the keep-out outwards, because the capture has under 0.1 ns
of hold margin to spend on wire. The 112 capture registers lie within 47 um
of their pins, against a limit of 100 um.

The four top memories stand on the west edge above the PHY, with the motion
logic between the old and new profiles and the broadcast between the partial
profile and the column table:

=======================  ===========  =========  ==============
Memory                   Orientation  y (um)     Pins face
=======================  ===========  =========  ==============
``u_profile0``           MX           672.84     north
``u_profile1``           R0           945.00     south
``u_profile_partial``    MX           1,107.54   north
``u_table_mem``          R0           1,379.70   south
=======================  ===========  =========  ==============

The ``s_axil_`` pins, ``irq`` and ``cfg_clk`` lie on the north edge over the
west column, so the registers settle in the northwest corner. The ``m_axis_``
pins lie within 350 um either side of the middle of the north edge, and the
merge output registers are held under them as the slice's port registers
are. Every other signal pin is on the
north edge, ``clk`` in the middle over the clock trunk. Routing uses Metal2 to
TopMetal1.

The core grid has TopMetal2 straps of 6 um at a 60 um pitch across the whole
die, fed only at their west and east ends (10 um pins on the die edges), and
TopMetal1 straps of 4 um at a 60 um pitch outside the slices and the PHY keep-
out, down to Metal1 rails. Vias join each slice's TopMetal1 pins to the
TopMetal2 straps above them. The top memories get Metal5 straps as in the
slice.

``VDDRX`` and ``VSSRX`` run in the keep-out strip north of the PHY and never
join ``VDD`` or ``VSS``. Each PHY pin is widened on Metal5 along its whole
150 um up to a TopMetal1 rail, with a via array across that length, and the
rail runs west to a 10 um TopMetal1 pin of its own on the west edge. The rails
are 7 um wide, 2 um apart and 2 um above the PHY (``VDDRX`` at y = 502 to
509 um, ``VSSRX`` at 511 to 518 um). Both then fit in the 20 um strip, and the
widened Metal5 of ``VSSRX`` stays at 28 um, under the 30 um width at which the
kit asks for slits. TopMetal1 has a fifth of the sheet resistance of Metal5,
which carried the earlier route alone and dropped 27.6 mV on ``VSSRX``.

The top may spend 1.5% of 1.2 V (18 mV) of each rail's drop at 10 mA, between
its pin on the die edge and the PHY pin, and the PHY's own grid the other
1.5%. You measure it with ``make phy-rails``, which solves the rail's shapes
in ``final.def`` as a resistive mesh with the sheet and via resistances of the
kit's technology LEF. ``make phy-rails-test`` checks the solve on straight
bars and sees it fail on a narrowed, open, pinless and missing rail and on a
technology LEF without a sheet resistance. In the run that routed this grid:

======  =========  ========  =============================
Rail    Drop (mV)  Drop (%)  Highest density at 10 mA
======  =========  ========  =============================
VDDRX   1.42       0.12      1.43 mA/um on TopMetal1
VSSRX   6.73       0.56      1.43 mA/um on TopMetal1
======  =========  ========  =============================

The kit's process specification gives the DC current limits of the LEF
(15 mA/um on TopMetal1, 2 mA/um on Metal5) for 105 C under Maximum Current
Densities, and none for 125 C, so density at 125 C is not checked.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and the chains
are stitched by location after a first global placement. Each chain runs down
one half of its stripe of flops and back up the other, so that it starts and
ends near the north edge.

=====  ======  ==========================================================
Level  Chains  Route
=====  ======  ==========================================================
slice  2       ``scan_in[i]`` through the slice's flops to ``scan_out[i]``
top    8       ``scan_in[2s+i]`` into ``u_slice<s>`` chain ``i``, whose
               ``scan_out[i]`` runs through top flops to ``scan_out[2s+i]``
=====  ======  ==========================================================

Each top chain holds the slice chain and then its own flops. The slice scan
inputs are wired as in the RTL, so the slices' inputs are unchanged in
functional mode and the equivalence checks need no rewiring. The netlists
named at the start of this document give these lengths, which ``make
scan-sim`` traces, prints and shifts through (``tests/scan/README.rst``):

=====  =====  ===========  =========  ======
Level  Chain  Slice flops  Top flops  Length
=====  =====  ===========  =========  ======
slice  0      1,946                   1,946
slice  1      1,946                   1,946
top    0      1,946        1,272      3,218
top    1      1,946        1,270      3,216
top    2      1,946        1,267      3,213
top    3      1,946        1,270      3,216
top    4      1,946        1,269      3,215
top    5      1,946        1,270      3,216
top    6      1,946        1,270      3,216
top    7      1,946        1,270      3,216
=====  =====  ===========  =========  ======

Release 1.1 adds 13 top flops, all scan flops: the bus pipeline's hold count
(5) and its four group enables, and the lane checks' tail count (4). Each
joined the chain that runs through its place, so each chain grew by 1 or 2
flops; ``make scan-sim`` on the release 1.1 layout gave the lengths above.

A synchronizer's stages stay together in order, so no chain ends on a first
stage. All pixel-domain flops form one run in one chain, which it enters
from a FIFO read pointer into that pointer's synchronizer and leaves from a
write pointer into its synchronizer. Each shift path between ``pix_clk`` and
``clk`` is then one of the crossings that the constraints already bound.

Clock tree and routing
----------------------

The slice goes on from ``placed.def`` in three more stages, which are not
yet run in CI. Each reads the DEF of the stage before it, so you can restart
from any of them, and none of them writes ``placed.def`` or ``placed.v``::

   make cts-slice            # clock tree and repairs: cts.def, cts.odb
   make route-slice          # routing and fill: final.def, final.v, final.odb
   make gds-slice            # final.gds and the routed views in final/views
   make clock-report-slice   # insertion, skew and memory clock lead

.. image:: images/hsr_slice_routed.png
   :width: 30%

Clock tree
~~~~~~~~~~

``clk`` drives the clock gate ``u_clock_gate`` and the ``active_q`` register
that enables it. Every other register and the nine memory clock pins are
behind the gate. The memories give read data 6.45 to 6.86 ns after their
clock at the slow corner and need up to 1 ns of input hold, so their clock
pins must be 0.5 to 0.8 ns ahead of the registers. The gate output is only
about 0.5 ns after the port, which leaves too little room to bring a
separate memory branch that far forward. The stage therefore sets a latency
of -0.65 ns on the memory clock pins, and the tree is built with that
difference as real skew, so the registers are clocked later. Each leaf
buffer drives at most 8 sinks, which is the fanout limit in the kit's
Liberty files.

The constraints are read again once the tree is built, so that the port
budgets count from the mean register arrival. Setup and hold are then
repaired in one session that loads the slow and fast corners. Hold is
repaired to a margin of 0.1 ns, which the memory inputs need at IHP.

``scripts/clock_report.tcl`` reports the arrivals at the slow corner and
fails if a memory clock pin leads the mean register arrival by less than
0.5 ns or more than 0.8 ns. On the routed slice with extracted wires:

=============================  ================
Figure                         Value
=============================  ================
Registers                      3,892
Register insertion             1.692 to 1.864 ns
Mean register insertion        1.760 ns
Register spread                0.173 ns
Memory clock pin insertion     1.084 to 1.113 ns
Memory clock lead              0.646 to 0.675 ns
=============================  ================

Sign-off reads the same tree with a mean register latency of 1.770 ns, a
skew of 0.253 ns and a clock slew of 64 ps at the slow corner.

``make clock-report-test`` runs the report on ``placed.def``, whose clock is
still ideal, and passes only if the report rejects it.

Routing
~~~~~~~

The routing stage works in this order:

#. An output buffer goes between each output pin and its register where that
   register also feeds logic inside the slice (11 pins).
#. An antenna diode (``sg13g2_antennanp``) is placed beside each input pin
   that has a load (111 pins). The top's wires end on these pins, and the
   slice abstract carries no antenna figures, so the top cannot see these
   gates.
#. Global routing uses the full track capacity of Metal2 to Metal5, and
   setup, hold and load limits are repaired on the global routes.
#. Antennas are repaired on the global routes with a 30% margin.
#. After detailed routing the wires are extracted and the load limits are
   repaired again with a 20% margin, because sign-off reads 12% more
   capacitance at the slow corner than the extraction rules give. The
   changed nets are routed again, and this is done twice, since the
   buffers of the first round get new routes.
#. Filler cells fill the rows. Decap cells are not used.

The views for the top are written from ``final.def`` with extracted wires
and a propagated clock, one corner in each session, from a copy of the SDC
without ``set_driving_cell``.

Results
~~~~~~~

Slack is at the slow corner for setup and at both corners for hold, from the
stage's own timing. Sign-off figures are from its extracted timing of
``final.def``.

==================  =========  ========  =========  =========  ========  =====  ========
Stage               WNS (ns)   TNS (ns)  Hold slow  Hold fast  Overflow  DRC    Antennas
==================  =========  ========  =========  =========  ========  =====  ========
Clock tree          +0.298     0         +0.223     +0.096
Global route        +0.416     0         +0.221     +0.088     0
Detailed route      +0.423     0         +0.158     +0.056     0         0      0
Sign-off            +0.339     0         +0.253     +0.082     0         0      0
==================  =========  ========  =========  =========  ========  =====  ========

Top clock tree and routing
--------------------------

The top goes on from its ``placed.def`` in the same three stages. From the
clock tree on it reads the routed slice views in
``build/hsr_slice/final/views``, because only these carry the slice's own
tree, so you run ``make gds-slice`` first::

   make cts-top              # clock trees and repairs: cts.def, cts.odb
   make route-top            # routing, fill and the ECO: final.def, final.v, final.odb
   make gds-top              # final.gds with the routed slice GDS copied in
   make clock-report-top     # insertion and skew of clk, cfg_clk and pix_clk

The PHY has no layout of its own yet, so its cell is left empty in
``final.gds``.

.. image:: images/hsr_top_routed.png
   :width: 90%

Clock trees
~~~~~~~~~~~

Each clock gets a tree of its own, and each leaf buffer drives at most 8
sinks:

============  ==========================  =========  ================================
Clock         Root                        Registers  Other sinks
============  ==========================  =========  ================================
``clk``       port, middle of north edge  8,960      4 slice clock pins, 4 memories
``cfg_clk``   ``u_cfg_clock_mux``         231
``pix_clk``   ``u_pix_clock_mux``         954
============  ==========================  =========  ================================

The slice timing view gives the delay from its clock pin to its memories
(1.0 ns) and to its latest register (1.75 ns) at the slow corner. The tree
builder takes that delay as part of each slice branch, so the slice pins are
clocked about 0.55 ns after the port and the top registers about 2.4 ns
after it, and the registers on both sides of a slice port see the same edge.
After the tree, the stage compares each slice's latest register with the mean
top register arrival and puts a buffer ahead of any slice pin that is more
than 0.05 ns early. None was needed in the current run.

``cfg_clk`` is related to ``clk`` at the ports, but its own tree is only
0.7 ns long. A chain of ``sg13g2_buf_4`` ahead of the functional input of
``u_cfg_clock_mux`` delays the register domain to the core register mean
(11 in the release run). Without the chain, hold repair needed 575 buffers, most of
them on the paths from the registers into the core, and with it 227. The
chain is not on the scan path, so scan mode reaches the register tree
without it.

``u_pix_clock_mux`` is moved beside the PHY's ``pix_clk`` pin before the
tree is built, so the pixel tree starts at the PHY. The tree's insertion is
bounded by the capture's hold rule (specification, "Clocks, resets and
modes"): 0.65 ns plus the data path less the capture flop's hold time, that
is at least 0.873 ns at the slow corner and 0.743 ns at the fast one.

The clock inputs of both test clock muxes are taken off while the trees are
built, because the tree builder would otherwise follow ``clk`` through them
and build the pixel and register trees as branches of the core tree. Each
input is then joined to a core tree net that carries ``clk`` upright and has
fewer than 8 loads. The net is chosen so that in scan mode the domain's
registers are clocked at the core register mean less a lead, that is at the
mean less the lead, the mux delay and the domain's own tree, and a far net
costs 0.2 ns a millimetre. The register domain leads by 0.3 ns, because the
tester's reset and bus inputs count from the core mean with no hold budget
and reach its flops directly. Note that the flow repairs timing in functional mode only, so
scan mode is judged by sign-off.

``scripts/clock_report_top.tcl`` reports each clock at the slow corner and
fails if:

* the ``pix_clk`` insertion from the PHY pin exceeds the least budget of
  the capture registers, each register's clock arrival plus its hold slack
  less 0.1 ns (run at the slow and at the fast corner);
* a slice's latest register (pin arrival plus the view's delay) lies more
  than 0.25 ns from the mean top register arrival, which is the slice's own
  register spread with margin;
* the four slice clock pins are more than 0.05 ns apart.

``make clock-report-top-test`` runs the report on ``placed.def``, whose
clocks are still ideal, and passes only if the report rejects it.

Routing
~~~~~~~

The routing stage follows the slice, with these differences:

#. An output buffer goes on each output pin whose register also feeds logic
   in the top (71 pins), with the port keeping its net, and an input buffer on each input pin unless it
   drives buffers alone or the data pin of a single register (69 pins).
#. An antenna diode is placed in the north band beside each slice input pin
   and beside each gate that a slice output drives (722 diodes), since the
   top's wires end on the slice pins.
#. Global routing uses the full capacity of Metal2 to TopMetal1. The stage
   stops before detailed routing if the worst slack on the global routes is
   below -0.39 ns, which is 5% of the period.
#. Each of the two repair rounds on the extracted wires also repairs hold to
   0.1 ns, because the scan inputs kept only 0.03 ns at the fast corner
   after extraction.

ECO
~~~

The route stage writes ``routed.odb``, and a scripted ECO stage
(``flow/top/eco.tcl``) makes ``final.odb`` from it. The stage times the
routed top in shift mode on extracted wires and puts an
``sg13g2_dlygate4sd1_1`` ahead of the buffer of every output whose hold is
under 0.06 ns. It repeats this on the outputs still under the margin, in up
to three rounds, since one cell covers about 0.17 ns at the fast corner. In shift the register domain is clocked 0.3 ns ahead of the
core, because the tester's inputs reach its flops with no hold budget, and
the same lead takes that much hold from its outputs, whose tester budget is
also 0 ns. The flow repairs hold in functional mode only, so these paths
are mended after routing, and the margin covers the 0.02 ns that flat timing
loses at these ports (``runs/flat_timing.rst``). In the release run 7
outputs (``irq`` and AXI4-Lite read and write responses) got one delay cell
each in the first round and hold by +0.115 to +0.140 ns afterwards, and the
second round found none left (``runs/release_signoff.rst``). The stage routes the changed
nets again and fills the rows, with no router or antenna violation, and
fails if any such output stays under the margin.

Top results
~~~~~~~~~~~

Slack is at the slow corner for setup and at both corners for hold, from the
stage's own timing unless noted, in the release run (``runs/release_signoff.rst``).

==================  =========  ========  =========  =========  ========  =====  ========
Stage               WNS (ns)   TNS (ns)  Hold slow  Hold fast  Overflow  DRC    Antennas
==================  =========  ========  =========  =========  ========  =====  ========
Clock tree          +0.579     0         +0.219     +0.096
Global route        +0.417     0         +0.144     +0.057     0
Detailed route      +0.647     0         +0.303     +0.134     0         0      0
ECO (shift)                              +0.226     +0.061               0      0
Sign-off            +0.599     0         +0.262     +0.112     0         0      0
==================  =========  ========  =========  =========  ========  =====  ========

The ECO row is in shift mode, which is the only mode that the stage times.
Sign-off figures are from its extracted timing of ``final.def`` in
functional mode, with the routed slice views. In shift mode it reads
+0.252 ns (slow) and +0.059 ns (fast) of hold.

The routed top has 994,826 um2 of cells. On the routed top with extracted
wires, the clock report gives:

==============================  ===================
Figure                          Value
==============================  ===================
``clk`` register insertion      2.191 to 2.613 ns
``clk`` mean register arrival   2.287 ns
``cfg_clk`` insertion           2.342 to 2.350 ns
``pix_clk`` insertion           0.688 to 0.742 ns
Slice clock pins                0.510 to 0.538 ns
Slice latest register offset    +0.040 to +0.080 ns
Top memory clock pins           2.175 to 2.369 ns
==============================  ===================

The register domain's test clock input is tapped only from a core tree net
whose driver has a strength of 4 or more. A net on an ``sg13g2_buf_1`` took
0.615 ns to drive the wire to the mux, 0.47 ns more than the tree stage
estimated for the net, which clocked the register domain 0.4 ns late in
shift and broke hold on ``cfg_rst_n`` by 0.123 ns in flat timing
(``runs/release_signoff.rst``).

The ``pix_clk`` insertion is within the capture's budget at both corners
(``make clock-report-top`` on the same layout):

======  =================  =============  ==================  ==========
Corner  ``pix_clk``        Least capture  Budget for 0.1 ns   Flat
        insertion (ns)     hold (ns)      of hold (ns)        capture
                                                              hold (ns)
======  =================  =============  ==================  ==========
slow    0.688 to 0.742     +0.303         0.907               +0.278
fast    0.299 to 0.318     +0.549         0.753               +0.532
======  =================  =============  ==================  ==========

The flat column is ``make flat-timing`` on the sign-off parasitics. The
earlier limit of 0.6 ns at the slow corner assumed a positive hold time at
the capture registers, and three layout changes did not reach it
(``runs/pixel_clock.rst``).

Checks
------

``scripts/check_floorplan.tcl`` reads a placed DEF and the level's settings
and fails on any miss of:

* placement of every instance, and placed utilization of at most 75%
  (not below the sizing target in the slice);
* no cell within a memory's halo or the PHY keep-out;
* each memory's pins facing rows, and the slice's memory order;
* signal pins on the north edge on Metal4, supply pins on TopMetal1 (slice)
  or at the TopMetal2 strap ends (top);
* routing layers up to Metal5 (slice) or TopMetal1 (top), and no supply wire
  above TopMetal1 or TopMetal2;
* the chain count, every scan flop on one chain, no chain ending on a
  synchronizer's first stage, and clock domain changes only into a
  synchronizer;
* at the top, the 2:1 outline, the PHY corner and keep-out, ``VDDRX`` and
  ``VSSRX`` apart from the core supply, capture registers within 100 um of
  their pins, channels of 20 to 30 um and the pin groups above.

``make check-floorplan-test`` runs the check on a small bad slice layout in
``tests/cases/floorplan`` and passes only if the check rejects each of the
faults planted in it.

Release 1.2 counter ECO
-----------------------

Release 1.2 changes the register block's event counters as an ECO on release
1.1's final top database (``build/hsr_top/final.odb``, after its hold ECO), so
the outline, pins, macros, grid, slices and every released cell keep their
places. ``make eco-top`` runs the stage (``flow/top/eco_counters.tcl``) from
a plan that ``make eco-plan`` derives from the patched synthesis
(``scripts/eco_netlist.py``): the fan-in cones of the changed registers
(the counters, the lane clears, the write response and the upper half of the
read data) and of the 21 new registers (``FRAME_COUNT[31:16]``, the load
strobe and the four clear strobes). A gate that the layout already has with
the same function is reused, and the gates that the change leaves without a
load are removed.

The new cells are started beside what they connect to and legalized into
free sites with every released cell locked, so they fill the gaps in the
register block's part of the north band: the 592 new cells lie between
x = 433 and 1,520 um and y = 1,935 and 2,079 um
(``doc/images/hsr_top_eco_registers.png``, new cells marked). The stage
fails if a released cell moves. Only the fill of the gaps that the new cells
take changes.

Each new register goes on the tree of its own clock. The 16 count flops take
two new ``clk`` leaves of 8 sinks, each a ``sg13g2_buf_4`` cloned from the
leaf of a neighbouring counter flop on the same parent net, which had 7
loads. The five strobes take one new register-clock leaf, an ``sg13g2_inv_8``
cloned from the leaf of ``cmd_flush``. ``make eco-clock-report`` compares the
new leaves' sinks with their sibling leaves' sinks at both corners and fails
beyond 0.1 ns. The reset and scan enable pins take the nearest branch of
their tree with room under the fanout limit of 8, and three reset and two
scan enable branches are cloned where none has room.

Each new flop is stitched into the chain ahead of the nearest register-block
flop of its own clock, so no new shift path crosses a clock domain. Chain 0
grows by 5 flops and chain 3 by 16:

=====  =====  ===========  =========  ======
Level  Chain  Slice flops  Top flops  Length
=====  =====  ===========  =========  ======
top    0      1,946        1,277      3,223
top    3      1,946        1,286      3,232
=====  =====  ===========  =========  ======

The other chains keep their release 1.1 lengths. The touched nets are routed
incrementally, and slew, load and setup are repaired on them with every
released cell held as it is. ``runs/eco_counters.rst`` gives the figures.

Spare cells
-----------

Release 1.3 adds clusters of spare cells to the signed-off layouts of both
levels, so that a later fix can be made on the metal layers alone. The
function does not change. The clusters go into free sites of release 1.1's
final slice database (``build/hsr_slice/final.odb``) and of release 1.2's
final top database (``build/hsr_top_eco/final.odb``), which then takes the
spare slice's views. Each level has a stage of its own,
``flow/slice/spares.tcl`` and ``flow/top/spares.tcl``, on the procedures in
``flow/common/spares.tcl``::

   make spares-slice          # clusters in the slice: build/hsr_slice_spares/final.def
   make views-spares-slice    # the spare slice's abstract and Liberty views
   make spares-slice-lef      # the spare slice's abstract against release 1.1's
   make spares-top            # clusters in the top: build/hsr_top_spares/final.def
   make gds-spares            # final.gds of both levels
   make pictures-spares       # doc/images/hsr_slice_spares.png and hsr_top_spares.png

``make layout-1.3`` runs the first five. The figures in this section
are from the working build's spare stage runs of release 1.3.

.. image:: images/hsr_slice_spares.png
   :width: 30%

.. image:: images/hsr_top_spares.png
   :width: 65%

Each cluster is marked by a box in both pictures, widened so that it shows
at the scale of the die.

Cluster
~~~~~~~

Every cluster holds the same 21 cells, 13 of them gates:

================================  ====================  =====  ==========================================
Cells                             Master                Count  Use
================================  ====================  =====  ==========================================
``inv_0``, ``inv_1``              ``sg13g2_inv_2``      2      inverter
``buf_0``                         ``sg13g2_buf_4``      1      buffer for a long wire or several loads
``nand2_0``, ``nand2_1``          ``sg13g2_nand2_2``    2      two-input NAND
``nor2_0``, ``nor2_1``            ``sg13g2_nor2_2``     2      two-input NOR
``a21oi_0``                       ``sg13g2_a21oi_2``    1      AND-OR-invert
``o21ai_0``                       ``sg13g2_o21ai_1``    1      OR-AND-invert
``xor2_0``                        ``sg13g2_xor2_1``     1      compare or toggle
``mux2_0``                        ``sg13g2_mux2_2``     1      select or load enable
``dff_0``, ``dff_1``              ``sg13g2_sdfrbpq_1``  2      scan flop with reset, as the design's own
``tie_0`` to ``tie_3``            ``sg13g2_tielo``      4      tie the spare inputs low
``free_hi_0``, ``free_hi_1``      ``sg13g2_tiehi``      2      constant 1 for a fix
``free_lo_0``, ``free_lo_1``      ``sg13g2_tielo``      2      constant 0 for a fix
================================  ====================  =====  ==========================================

The 13 gates have 32 inputs, and the four ``tie_`` cells drive 8 of them
each, which is the fanout limit of the kit's Liberty files. Every gate
output and every free tie output is left open. The spare flops have ``CLK``,
``D``, ``SCE``, ``SCD`` and ``RESET_B`` tied low. With ``RESET_B`` low the
flop is held in reset and ``Q`` is 0. Spare flops are on no clock tree and
in no scan chain, and ``scan_en`` does not reach them.

A spare cell is named ``spare_<cluster>_<cell>``, with the cell names of the
table above, and the net of tie cell k is ``spare_<cluster>_tie_net_<k>``:

=====  ======================  ========================  ==========================
Level  Cluster ids             Example cell              Example tie net
=====  ======================  ========================  ==========================
slice  ``s00`` to ``s21``      ``spare_s07_nand2_1``     ``spare_s07_tie_net_0``
top    ``t00`` to ``t55``      ``spare_t12_dff_0``       ``spare_t12_tie_net_3``
=====  ======================  ========================  ==========================

Every spare cell and every tie net is marked do-not-touch against later
repair.

Grid
~~~~

No logic cell of a level may be more than 250 um from the centre of a
cluster, measured Manhattan from cell centre to cluster centre. The centre of
a cluster is the mean of its cells' centres.

The stage cuts each logic region into a grid of nx by ny equal rectangles
and puts a grid point at the centre of each. A location in a region W by H
lies in one of these rectangles and is at most half its width and half its
height from that rectangle's point, so the farthest any location lies from
its point is W/(2nx) + H/(2ny). For each region the stage picks the fewest
points (and among those, the smallest reach) that keep this figure within a
grid distance below the 250 um rule. The difference is held back for the
spread of a cluster, whose cells land in free sites around the point and
move its centre off it. The slice holds back 70 um (a grid distance of
180 um), because its rows are about two-thirds full and a cluster spreads
over several rows. The top holds back 30 um (220 um), because its rows are
about half empty and a cluster stays close to its point.

In the slice's front end (854.9 by 112.4 um), for example, one row of points
leaves 180 - 56.2 = 123.8 um along x. That needs 854.9 / (2 x 123.8) = 3.45
points, rounded up to 4, whose reach is 106.9 + 56.2 = 163.1 um.

The slice's regions are the front end above the delay memory's halo, the
two lane bands between the halos of their banks, and the east strip beside
the memories, outside their halos. The east strip is cut at the bands into
four regions beside ``u_bank_b_odd`` (``east_south``), beside
``u_bank_b_even`` and ``u_bank_a_odd`` (``east_middle``), beside
``u_bank_a_even`` (``east_north``) and beside ``u_delay_mem``
(``east_delay``):

===============  ===============  ======  ===============  ==========  ====================
Region           Size (um)        Points  Pitch (um)       Reach (um)  Clusters
===============  ===============  ======  ===============  ==========  ====================
``front_end``    854.9 x 112.4    4 x 1   213.7 in x       163.1       ``s00`` to ``s03``
``lane_a``       854.9 x 172.3    5 x 1   171.0 in x       171.6       ``s04`` to ``s08``
``lane_b``       854.9 x 172.3    5 x 1   171.0 in x       171.6       ``s09`` to ``s13``
``east_south``   159.3 x 229.8    1 x 2   114.9 in y       137.1       ``s14``, ``s15``
``east_middle``  159.3 x 470.3    1 x 3   156.8 in y       158.0       ``s16`` to ``s18``
``east_north``   159.3 x 239.8    1 x 2   119.9 in y       139.6       ``s19``, ``s20``
``east_delay``   60.0 x 211.3     1 x 1                    135.7       ``s21``
===============  ===============  ======  ===============  ==========  ====================

The top's regions are the north band over the slices and the parts of the
west column around its memories and above and beside the PHY:

==========================  ===============  ======  ===============  ==========  ====================
Region                      Size (um)        Points  Pitch (um)       Reach (um)  Clusters
==========================  ===============  ======  ===============  ==========  ====================
``north_band``              4,169.3 x 446.0  20 x 2  208.5 x 223.0    215.7       ``t00`` to ``t39``
``west_top``                635.5 x 118.3    2 x 1   317.8 in x       218.0       ``t40``, ``t41``
``west_beside_memories``    198.5 x 865.6    1 x 4   216.4 in y       207.4       ``t42`` to ``t45``
``west_motion``             437.1 x 113.4    2 x 1   218.5 in x       166.0       ``t46``, ``t47``
``west_broadcast``          437.1 x 113.4    2 x 1   218.5 in x       166.0       ``t48``, ``t49``
``west_over_phy``           635.5 x 132.8    3 x 1   211.8 in x       172.3       ``t50`` to ``t52``
``west_beside_phy``         220.3 x 512.4    1 x 3   170.8 in y       195.6       ``t53`` to ``t55``
==========================  ===============  ======  ===============  ==========  ====================

The clusters are numbered region by region in the order of the tables, and
within a region row by row from the south, west to east.

=============================================  =============================  ============================
Figure                                         Slice                          Top
=============================================  =============================  ============================
Clusters                                       22                             56
Spare cells                                    462                            1,176
Spare cells against the placed cells           2.6% of 17,658 (fill aside)    2.4% of 49,794 logic cells
Spare gates against the logic cells            286, 2.0% of about 14,000      728, 1.5% of 49,794
Largest logic cell distance to a cluster       173.1 um                       215.9 um
Farthest spare cell from its grid point        62.2 um                        59.5 um
=============================================  =============================  ============================

The slice's largest distance is that of a buffer beside lane A's odd bank at
x = 8.2, y = 882.6 um. The top's is that of ``output_buffer_irq`` at
x = 626.6, y = 2,080.9 um, in the northwest corner.

Places kept clear
~~~~~~~~~~~~~~~~~

No spare cell may stand in:

* a memory halo (10 um in the slice, 20 um at the top);
* at the top, the slices, the channels between them, the PHY's 20 um
  keep-out, and the closed strips north and east of the PHY, which are the
  block's obstructions;
* the part of each row that holds a port register or, at the top, a capture
  register, from 40 um west of the first such register to 40 um east of the
  last.

The port registers are those that take an input port on ``D`` or drive an
output port from ``Q``. The stage finds them through the port buffers and
the hold delay cells, because these now stand between many pins and their
registers. In the slice, 175 port registers keep 20 rows clear in this
way, and at the top 153 port and capture registers keep 13 rows clear. The
top stage follows the capture path through buffers only, so it finds fewer
than the floorplan check, which counts 191 port registers in 13 rows and 112
capture registers in 78 rows at the top (release 1.3's record run) and finds
no spare in any of their spans.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The stage removes the fill, then places each cluster's cells, widest first,
on the free sites nearest its grid point. It stops if a cell finds no free
site within 120 um of the point. Every released cell is then locked for
legalization, and the stage fails if any of them has moved or changed
master or orientation after legalization, after routing or after the fill.
Only fill gives way. The spare cells take their supply from the rails as
every cell does.

The tie nets are routed incrementally into the released wiring. The router
takes up again the released nets that run beside the new pins:

=====  ===============  ======================
Level  Tie nets added   Released nets routed
                        again
=====  ===============  ======================
slice  88               178
top    224              177
=====  ===============  ======================

The rows are then filled again. A fill cell that lands where a released one
stood, with the same master, takes that one's name, so only the fill beside
the spares is new. The stage writes the cells added and removed against its
start to ``reports/spares_changes.txt``. Timing of the stage session, at the
slow corner for setup and the fast corner for hold:

=====  ===================  ====================  ===================
Level  Slack                Released layout (ns)  With spares (ns)
=====  ===================  ====================  ===================
slice  setup, slow          +0.430                +0.429
slice  hold, fast           +0.055                +0.055
top    setup, slow          +0.346                +0.346
top    hold, fast           +0.112                +0.112
=====  ===================  ====================  ===================

The spare slice's abstract came out equal to release 1.1's (``make
spares-slice-lef`` compares the two LEF files byte for byte), so the top's
routing beside the slices stands and is not checked again.

The sign-off command counts 17 cells added a cluster (374 in the slice, 952
at the top). It leaves out the free tie cells, whose outputs are open, as it
leaves out fill. The project's own change count (``scripts/def_changes.py``,
run by ``make spare-changes``) counts all 21 (462 and 1,176), and fails if a
released cell moved, changed or went.

Spare checks
~~~~~~~~~~~~

The floorplan check (``scripts/check_floorplan.tcl``) runs its spare items
when it is given the distance, which make sets to 250 um::

   make spare-check-floorplan-slice
   make eco-check-floorplan ECO_LAYOUT=build/hsr_top_spares ECO_SPARE_DISTANCE=250
   make spare-distance-test

The spare items fail on any miss of:

* every logic cell within 250 um of a cluster centre, reported with the
  farthest cell and its cluster;
* every cluster holding its 21 cells by role and master;
* every tie output driving at most 8 loads, every spare input tied to a
  ``sg13g2_tielo`` of its own cluster, every gate and free tie output open,
  and every spare flop held in reset by a tie-low cell;
* no spare cell in a memory halo, an obstruction or placement blockage, the
  PHY keep-out, a channel between slices, or a port or capture register
  span, each kind reported on its own.

The scan items leave the spare flops out by name, count them apart, and
fail if a spare flop is on ``scan_en`` or a chain (design review, "Release
1.3 entries", S1). ``make spare-distance-test`` removes the cluster whose
loss leaves a logic cell farthest out and passes only if the distance item
then fails. Without the distance the check runs as before and gives no
spare item.

Metal-only fix (release 1.4)
----------------------------

Release 1.4 takes the reset off the 32 write-data flops of the register
block (``u_regs.w_data``, specification, "Release 1.4"). In the layout it is
a change of wiring on release 1.3's final top (``flow/top/metal.tcl``, run
by ``make metal-top``): the flops stay ``sg13g2_sdfrbpq_1`` cells in their
places, and each ``RESET_B`` pin leaves its reset branch and goes to a spare
``sg13g2_tiehi``, at most 8 pins a tie cell. No cell is added, removed,
moved or resized, and fill stays.

* Tie cells: the free tie-high cells of the clusters nearest the register
  block's flops, ``spare_t21_free_hi_0`` and ``_1`` and
  ``spare_t22_free_hi_0`` and ``_1``, each holding 8 reset pins. The
  farthest pin is 196.3 um from its tie cell.
* Reset branches: the 32 pins sat on six branches of the register reset.
  Two of them (``net4092``, ``net9587``) have wiring on Metal4: they are
  trimmed at the pins that leave them, and their Metal4 and upper pieces are
  kept as they were. The other four stay on Metal3 and below and are routed
  again. Four branches hold no reset pin afterwards; their buffers stay in
  place with no load.
* Layers: the new wires and the trimmed pieces are on Metal1 to Metal3 and
  Via1 and Via2. Via3 and everything above it are those of release 1.3, so
  five masks change (Metal1, Via1, Metal2, Via2, Metal3). ``make
  metal-layers`` compares every net's shapes by layer against release 1.3's
  DEF and fails on a change outside those layers; the sign-off holds the
  rest under ``[frozen] layers``.
* One piece of ``net9587``'s Metal4 wiring, 12 um long, leads to a trimmed
  pin and now ends open. It is left so that Metal4 and its vias stay as they
  were.

.. image:: images/hsr_top_metal_registers.png
   :width: 900
   :alt: The register block under the north edge after the fix: the 32 write-data flops in green, the four tie-high cells with their nets in yellow below them, and the reset branches that lost pins in cyan

The picture (``make pictures-metal``) shows the register block and the tie
cells below it: the write-data flops in green, the four tie cells and their
nets in yellow, the reset branches that lost pins in cyan.

The floorplan check runs on the metal-only top with the four tie cells
named as in use (``make metal-check-floorplan``, ``SPARE_USED``): they must
be connected, drive at most 8 loads, and every other spare output must stay
open. Without the list the same check fails on the four connected outputs
(``make metal-floorplan-test``). The record of the stage, with the timing of
the reset branches and of the counter's load path before and after, is
``runs/metal_eco.rst``.

Release 1.6 top
---------------

Release 1.6 mends six faults of the top's RTL (specification, "Release 1.6")
and lays the top out again from its synthesis, with release 1.1's floorplan,
placement, clock tree, routing and hold stages (``flow/top/``) and release
1.3's spare stage, around release 1.5's slices (``make layout-top-fix``,
build folder ``build/hsr_top_fix``). Floorplan and placement time the slices
by the placed slice's views, as release 1.1 did, and the stages from the
tree on by release 1.5's routed views. The die, the bands, the slice and PHY
places, the memory places, the pins, the grid and the scan chain plan are
release 1.1's, since the floorplan script derives them from the outline and
the block sizes, which have not changed.

The pixel buffer adds 6,528 storage flops and 65 clock gates, so the top
holds 16,753 scan flops where release 1.1 held 10,204. The placer spreads
the buffer over the west two thirds of the north band in two groups, among
the framer and the core that it feeds, and the register block stays under
the north-west corner.

.. image:: images/hsr_top_fix.png
   :width: 900
   :alt: Routed top of release 1.6: the pixel buffer's cells in green over the west half of the north band, the register block in yellow at its north-west corner, the top memories in the west column, the PHY in the southwest corner and the four slices

The picture (``make pictures-fix``) shows the routed top with the pixel
buffer's cells in green and the register block's in yellow.

==============================  ==========================  ==========================
Figure                          Release 1.1                 Release 1.6
==============================  ==========================  ==========================
Cells at synthesis              39,461                      52,620
Scan flops in the top           10,204                      16,753
Cell area at the floorplan      ---                         1,398,730 um2
Placed cell area                951,691 um2 (41.7%)         1,474,563 um2 (64.6%)
Clock gates on ``clk``          8                           73 (the buffer's gate and
                                                            one below it per entry)
==============================  ==========================  ==========================

The floorplan check allows up to 75% placed utilization. It reads 75.9% on
the final layout, with the clock tree, the repairs, the hold cells and the
spares counted, which ``tb/pending`` lists as a miss (``make
fix-floorplan-final``). The derated repair round below took the top from
about 73.4% to 75.9%. With a setup margin of 0.5 ns in place of 1.3 ns it
read 75.3% and missed setup at sign-off by 0.086 ns.

Every gated branch of the pixel buffer's entries reaches its flops within
+0.033 to +0.170 ns of the top's mean register arrival at the slow corner,
inside the clock report's 0.25 ns window. The buffer's own gate
drives only the 64 entry gates, so the clock report counts it as a branch
without registers of its own.

The route stage ends, for this top only (``ROUTE_DERATE`` = 0.05), with one
more repair round under the sign-off's 5% on-chip variation. The pixel
buffer's read paths and the sequencer's gate enables cross the north band on
nets of 300 to 600 fF, and at their far pins sign-off's slews doubled the
delays of the small gates that they drive, so a first layout that the
stage's own timing passed by +0.3 ns missed setup at sign-off by 0.35 to
0.38 ns. The round repairs every net over 0.25 pF (279 nets), then setup
with a margin of 1.3 ns and hold with a margin of 0.12 ns, and gives the
two scan inputs that sign-off still found short of hold a delay cell each
(``route_hold_eco_pins`` in ``flow/top/config.tcl``), before it routes
again. Slack is at the slow corner for setup and at both corners for hold,
from the stage's own timing in the record run:

==================  =========  ========  =========  =========  ========  =====  ========
Stage               WNS (ns)   TNS (ns)  Hold slow  Hold fast  Overflow  DRC    Antennas
==================  =========  ========  =========  =========  ========  =====  ========
Placement           +0.551     0
Clock tree          +0.595     0         +0.151     +0.090
Global route        +0.586     0         +0.178     +0.030     0
Detailed route      +0.814     0         +0.404     +0.165     0         0      0
Spare stage         +0.626     0         +0.362     +0.149     0         0      0
==================  =========  ========  =========  =========  ========  =====  ========

The hold stage in shift mode mends the 41 outputs under 0.06 ns of hold
with 56 delay cells in three rounds. The spare stage places the 56 clusters
of release 1.3's grid, 1,176 cells. The farthest logic cell is 219.4 um
from a cluster, against the 250 um rule.

On the routed top with extracted wires, the clock report gives:

==============================  ===================  ===================
Figure                          Slow corner          Fast corner
==============================  ===================  ===================
``clk`` register insertion      2.216 to 2.563 ns    0.985 to 1.169 ns
``clk`` mean register arrival   2.351 ns             1.048 ns
``cfg_clk`` insertion           2.308 to 2.321 ns    0.986 to 0.993 ns
``pix_clk`` insertion           0.705 to 0.745 ns    0.306 to 0.322 ns
Least capture hold slack        +0.362 ns            +0.574 ns
Slice clock pins                0.541 to 0.561 ns    0.259 to 0.272 ns
Slice latest register offset    -0.031 to +0.006 ns  -0.010 to +0.001 ns
==============================  ===================  ===================

The figures are from the clock report of the record run (run record
"Release 1.6 sign-off"). The ``pix_clk`` tree is 0.42 ns shorter than
release 1.4's at the slow corner, within its budget of 1.003 ns for 0.1 ns
of capture hold.

Release 1.7 top
---------------

Release 1.7 changes two units of the top's RTL (specification, "Release 1.7")
and lays the top out again with release 1.6's stages, around release 1.5's
slices (``make layout-top-mend``, build folder ``build/hsr_top_mend``). The
die, bands, places, pins, grid and chain plan are release 1.6's, and the
cell count at synthesis moves by a few cells.

.. image:: images/hsr_top_mend.png
   :width: 900
   :alt: Routed top of release 1.7: the pixel buffer's cells in green over the west two thirds of the north band, the register block in yellow at its north-west corner, the top memories in the west column, the PHY in the southwest corner and the four slices

The picture (``make pictures-mend``) shows the routed top with the pixel
buffer's cells in green and the register block's in yellow.

Two stages take a step of their own for this top only, each set by an
environment variable in ``mk/top_mend.mk``, so that the earlier tops
rebuild as recorded:

* The clock tree stage balances the four slice clock pins against each
  other (``SLICE_PIN_BALANCE``). The tree builder drove ``u_slice0/clk``
  from a branch of its own, 0.12 ns before the other three, and the clock
  report allows 0.05 ns. A pin at least half a step before the latest gets
  a buffer, whose size (``buf_1`` to ``buf_16``) is chosen for the least
  spread of the four pins, and the buffer is taken out again where no size
  narrows it. One ``buf_4`` alone added 0.146 ns, more than the window.
  The stage put a ``buf_8`` ahead of slice 0.
* The route stage also buffers an output that logic drives alone
  (``PORT_BUFFER_LOGIC``). Since release 1.6, ``s_axil_wready`` comes from
  a gate of the channel's take flags, and the sign-off requires a buffer at
  every output that switches.

Slack is at the slow corner for setup and at both corners for hold, from the
stage's own timing:

==================  =========  ========  =========  =========  ========  =====  ========
Stage               WNS (ns)   TNS (ns)  Hold slow  Hold fast  Overflow  DRC    Antennas
==================  =========  ========  =========  =========  ========  =====  ========
Placement           +0.669     0
Clock tree          +0.585     0         +0.123     +0.095
Global route        +0.277     0         +0.149     -0.006     0
Detailed route      +1.074     0         +0.416     +0.160     0         0      0
Spare stage         +0.894     0         +0.364     +0.147     0         0      0
==================  =========  ========  =========  =========  ========  =====  ========

The hold stage in shift mode mends 38 outputs with 38 delay cells in one
round. The spare stage places the 56 clusters of release 1.3's grid.

The floorplan check reads 75.7% placed utilization on the final layout
(64.7% after placement), against its 75%, which ``tb/pending`` lists
(``make mend-floorplan-final``). The final top holds 13,028 hold and delay
cells. They end on 6,865 scan inputs, 1,283 data inputs and 216 other pins
(``make hold-cells-mend``), and 5,503 of the scan inputs lie in the pixel
buffer's entries. The chains are stitched by place,
so neighbours in a chain often sit under different entry gates, whose
branches arrive up to 0.17 ns apart. Chains that keep each entry's flops
together would need far fewer of these cells. That change was not made in
this release.

On the routed top with extracted wires, the clock report gives:

==============================  ===================  ===================
Figure                          Slow corner          Fast corner
==============================  ===================  ===================
``clk`` register insertion      2.278 to 2.645 ns    0.994 to 1.166 ns
``clk`` mean register arrival   2.433 ns             1.067 ns
``cfg_clk`` insertion           2.390 to 2.408 ns    1.019 to 1.032 ns
``pix_clk`` insertion           0.827 to 0.872 ns    0.353 to 0.381 ns
Least capture hold slack        +0.366 ns            +0.568 ns
Slice clock pins                0.597 to 0.628 ns    0.278 to 0.306 ns
Slice latest register offset    -0.043 to -0.021 ns  -0.007 to +0.020 ns
Entry gates from register mean  -0.005 to +0.165 ns
==============================  ===================  ===================

The figures are from the clock report on the working build's layout, whose
``final.v`` and DEF equal the record run's (run record "Release 1.7
sign-off").
