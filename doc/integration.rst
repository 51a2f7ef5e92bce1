Orographic-HSR integration
==========================

``hsr_top`` comes to the chip as one hard block in IHP SG13G2. It holds four
hardened slices, the top logic, 24 SRAMs and the receive PHY as a black box,
and runs its core at 128 MHz. You place it as a single macro, feed its core
supply at the ends of its TopMetal2 straps, and reach its clocks, resets and
buses on the north edge. The ports and registers are described in the
interface description, and the behaviour behind them in the specification.

Outline
-------

The die is 4,178.88 by 2,090.34 um (floorplan, "Top"). Its area is
8,735,280 um2 and its aspect ratio 1.999, within the specification's limits
of 8,735,300 um2 and a ratio of 1.99 to 2.01. The core is inset 4.8 um from
the die edges, so no rail or via of the block's grid reaches past its
outline.

Place the block with its south edge on the die edge of the chip. The PHY
lies in the block's southwest corner at (0, 0), unrotated, with an outline
of 400 by 500 um (its abstract) and a 20 um keep-out around it. The keep-out
is inside the block and needs nothing from you. The PHY stands at the foot
of the 620 um west column, with the capture beside it and the motion,
broadcast and register logic and the four top SRAMs above it. The four
slices stand in a row east of the column, under a north band of top logic.

The block uses all seven metal layers of the kit over its whole outline:

=================  ==========================================================================
Layer              Use in the block
=================  ==========================================================================
Metal1             cell rails of both levels
Metal2 to Metal5   signal routing of both levels, and Metal5 supply straps of 2 um at a
                   20 um pitch over each SRAM
TopMetal1          signal routing of the top, supply straps of 4 um at a 60 um pitch outside
                   the slices and the PHY keep-out, and the slices' supply pins
TopMetal2          core supply straps of 6 um at a 60 um pitch, running west to east across
                   the whole die, the PHY included
=================  ==========================================================================

No layer is free above the block, so route the chip's wires around it and
let them reach the block only at its pins.

Pins
----

All signal pins lie on the north edge on Metal4, and the core supply pins on
the west and east edges (floorplan, "Top").

=======================================================  ===========  =========  ==========================================
Pins                                                     Edge         Layer      Position
=======================================================  ===========  =========  ==========================================
``s_axil_*``, ``irq``, ``cfg_clk``                       north        Metal4     over the west column, x = 0 to 620 um
``m_axis_*``                                             north        Metal4     within 350 um of the middle of the edge,
                                                                                 x = 1,739.44 to 2,439.44 um
``clk``                                                  north        Metal4     middle of the edge, x = 2,089.44 um
``rst_n``, ``cfg_rst_n``                                 north        Metal4     where the pin placer put them (see the LEF)
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``    north        Metal4     where the pin placer put them (see the LEF)
``VDD``, ``VSS``                                         west, east   TopMetal2  a 10 um pin at both ends of each strap
``VDDRX``, ``VSSRX``                                     west         TopMetal1  y = 502 to 509 and 511 to 518 um
=======================================================  ===========  =========  ==========================================

The constraints of the top give each port the share of its clock period that
your logic may take outside the block:

===================================================  ===========  ===========  ===========
Ports                                                Clock        Max (ns)     Min (ns)
===================================================  ===========  ===========  ===========
``m_axis_*`` outputs                                 ``clk``      3.5          0.0
``m_axis_tready``                                    ``clk``      3.1          0.0
``s_axil_*`` inputs                                  ``cfg_clk``  6.3          0.0
``s_axil_*`` outputs, ``irq``                        ``cfg_clk``  7.0          0.0
``scan_in`` (in), ``scan_out`` (out)                 ``clk``      1.5625       0.0
all inputs and outputs in shift mode                 ``clk``      8.0          0.0
===================================================  ===========  ===========  ===========

The delays count from the mean arrival of the clock at the block's
registers, not from the clock pin. A minimum of 0 ns means that the block
takes an input that changes right after that arrival and changes no output
before it, so your side must cover its own hold. The inputs were timed with
an ``sg13g2_buf_4`` driving each, and the outputs with a load of 20 fF. In
functional mode ``rst_n`` and ``cfg_rst_n`` are asynchronous, and
``scan_mode`` and ``scan_en`` are held at 0.

Supplies
--------

=====================  ===========================================  ===================
Nets                   Pins                                         Current
=====================  ===========================================  ===================
``VDD``, ``VSS``       TopMetal2 strap ends, west and east edges    about 169 mA each
``VDDRX``, ``VSSRX``   pins of their own                            10 mA
=====================  ===========================================  ===================

The core grid is fed only at the two ends of its TopMetal2 straps, and the
block's drop was computed with all strap ends ideal, so connect each of them
on both edges. The top's sign-off run of release 1.6 (run record "Release
1.6 sign-off") gave 164.6 mW over the testbench workload at the typical
corner, slices included. At 1.2 V that is about 137 mA through each of
``VDD`` and ``VSS`` on average. The peak current was not measured. With
clocks running and no frames, the standard cells draw 7.84% of their
full-load power (same run record).

The specification allows a static drop of 3% on each rail and shares it out
between the block's two levels, 1.5% to the top's grid and 1.5% to a
slice's. Measured at that power, the top's grid drops 0.513% (6.15 mV) from
the strap ends, and a slice's grid drops 0.090% (1.08 mV) from the slice's
pins (both in the release 1.6 run). Any drop on your grid ahead of the
strap ends adds to both, and the limits set no share for it. The two levels
use 0.603% of the rail together, so up to 2.39% (28.7 mV at 1.2 V) at the
strap ends would keep the worst cell within 3% of the supply.
Take this as an estimate, since it adds the worst points of two separate
static runs.

``VDDRX`` and ``VSSRX`` supply the PHY alone and never join ``VDD`` or
``VSS``. The PHY draws 10 mA, the current that its abstract's supply pins
are sized for. Of the 3% on each of these rails, the PHY's own grid may take
1.5% (18 mV at 1.2 V), and the rest belongs to the route from the block's
pins to the PHY.

Each rail has a 10 by 7 um pin of its own on TopMetal1 on the west edge,
``VDDRX`` at y = 502 to 509 um and ``VSSRX`` at y = 511 to 518 um, with
2 um between them (floorplan, "Top"). Inside the block each runs as a 7 um
TopMetal1 rail through the keep-out strip north of the PHY and drops through
a via array onto the PHY's Metal5 pin. At 10 mA the route from the block pin
to the PHY pin drops 1.42 mV (0.12%) on ``VDDRX`` and 6.73 mV (0.56%) on
``VSSRX`` (``make phy-rails``), within the top's 18 mV. Feed both pins from
your own supply for the receiver, apart from ``VDD`` and ``VSS``, and keep
your grid's drop ahead of the pins to what the PHY's 1.5% leaves.

The technology LEF gives DC current limits for 105 C (2 mA/um on Metal5,
15 mA/um on TopMetal1, 1.4 mA a TopVia1 cut), and the kit gives none for
125 C. At 10 mA the rails carry at most 1.43 mA/um on TopMetal1 and
0.53 mA/um on Metal5, well within the 105 C figures, but their margin at
125 C is not known.

Clocks
------

================  ======================  ==========  =================  ==========================
Clock             Source                  Period      Uncertainty,       Arrival at the registers
                                                      setup and hold     of the routed top
================  ======================  ==========  =================  ==========================
``clk``           port                    7.8125 ns   0.25 and 0.05 ns   2.216 to 2.563 ns,
                                                                         mean 2.351 ns
``cfg_clk``       port, ``clk`` divided   15.625 ns   0.25 and 0.05 ns   2.308 to 2.321 ns
                  by two
``pix_clk``       PHY pin                 10 ns       0.25 and 0.05 ns
                  ``u_phy/pix_clk``
``clk`` in shift  port                    40 ns       0.25 and 0.05 ns
================  ======================  ==========  =================  ==========================

The arrivals are from the clock report of release 1.6's routed top at the
slow corner (floorplan, "Release 1.6 top"). The constraints create ``clk`` and ``cfg_clk`` at their ports
with rising edges at 0 ns and time the paths between them as synchronous,
because no synchronizer lies between the core and the registers. You must
therefore drive ``cfg_clk`` at half the rate of ``clk`` with each of its
rising edges on a rising edge of ``clk`` at the two ports. Jitter and any
offset between the ports must fit inside the uncertainty above. Inside the
block, a chain of buffers ahead of the register clock mux (10 in release
1.6's top) brings the register domain to the core register mean
(floorplan, "Clock trees"), so the two trees need nothing more from you.

Clock the flops that talk to the block with its insertion in mind. The port
budgets above count from the mean register arrival, which is 2.351 ns after
the ``clk`` pin, so a launch or capture on your side that is clocked at the
pin loses that much of its budget.

``pix_clk`` never leaves the block. The PHY makes it at 100 MHz within
100 ppm, with no phase relation to ``clk``, and launches its lanes 0.8 to
2.8 ns after its rising edge at every corner (interface description, "PHY").
It reaches the core only through the pixel FIFO and the pixel domain's reset
synchronizer.

The pixel clock tree is bounded by the capture's hold, not by a fixed
figure (specification, "Clocks, resets and modes"): every PHY-to-capture
path keeps at least 0.1 ns of hold slack at the slow and the fast corner.
Release 1.6's routed top has 0.745 ns of insertion at the slow corner
against a budget of 1.003 ns, and 0.322 ns at the fast corner against
0.795 ns (clock report of the routed top in release 1.6's record run). A PHY whose lanes launch earlier than 0.8 ns after its
clock pin would eat into that budget one for one.

In scan mode the test clock muxes put the pixel and register domains on
``clk``, so the tester clocks all chains through the ``clk`` pin alone.

Resets
------

Both resets are active low, assert asynchronously and release
synchronously. The specification ("Clocks, resets and modes") requires each
to last at least 16 ``cfg_clk`` cycles, which is 250 ns.

=============  ==============================  ================================================
Reset          Clears                          Release
=============  ==============================  ================================================
``rst_n``      core, slices, pixel capture     two stages on ``clk``, then one stage for each
               and FIFO, the counters and      region, all regions on the same edge, and three
               ``LANE_ERRORS``                 stages on ``pix_clk`` for the pixel domain
``cfg_rst_n``  registers, AXI4-Lite port       two stages on ``cfg_clk``, and the registers that
                                               feed the core clear at a ``cfg_clk`` edge after
                                               two sampling stages
=============  ==============================  ================================================

Keep ``clk`` and ``cfg_clk`` running through each reset. The registers that
feed the core (``CTRL``, ``DESKEW`` and the FLUSH command) clear only at
``cfg_clk`` edges, and both releases need clock edges. The pixel domain
leaves reset on the third ``pix_clk`` edge after ``rst_n`` rises, so if the
PHY's clock is not running yet, that domain stays in reset until it starts.

The order of release is free. After both have been asserted ``CTRL`` is
clear, so the core stays idle whichever reset is released first. If
``rst_n`` goes first, the core runs disabled. If ``cfg_rst_n`` goes first,
the AXI4-Lite port accepts accesses, and a column-table access or a
``COMMAND`` write gets SLVERR until ``STATUS.CORE_RESET`` clears. What each
reset alone does to traffic in flight is given in the specification.

Scan
----

Full scan covers the top and the slices. The PHY is not scanned. For test,
hold ``scan_mode`` at 1. It puts the pixel and register domains on ``clk``
through the test clock muxes and bypasses the reset synchronizers, so the
tester drives ``rst_n`` and ``cfg_rst_n`` directly on ``clk``. Hold
``scan_en`` at 1 while shifting, which opens the clock gates and selects the
scan inputs of all flops. Both must be 0 in function.

Shift is timed at 25 MHz (40 ns). The tester gets 8.0 ns of each input and
output, a fifth of the period, with a minimum of 0 ns, counted from the mean
``clk`` arrival at the registers (the top's shift constraints). Hold in shift
is thin, +0.059 ns at the fast corner after the ECO (run record "Release
sign-off"). In shift the register
domain is clocked 0.3 ns ahead of the core, and the register outputs that
lost hold to this offset got delay cells after routing (floorplan, "ECO").
Only shift is constrained. Capture with ``scan_mode`` at 1 and ``scan_en``
at 0 is not constrained as a mode, so its timing is unchecked at any rate.

There are eight chains. Chain i enters at ``scan_in[i]``, runs through chain
i mod 2 of slice i/2 and then through top flops to ``scan_out[i]``. The
lengths are those of the routed netlists (floorplan, "Scan"):

=====  ==================  ===========  =========  ======
Chain  Slice and chain     Slice flops  Top flops  Length
=====  ==================  ===========  =========  ======
0      ``u_slice0``, 0     1,946        1,271      3,217
1      ``u_slice0``, 1     1,946        1,268      3,214
2      ``u_slice1``, 0     1,946        1,265      3,211
3      ``u_slice1``, 1     1,946        1,268      3,214
4      ``u_slice2``, 0     1,946        1,268      3,214
5      ``u_slice2``, 1     1,946        1,268      3,214
6      ``u_slice3``, 0     1,946        1,268      3,214
7      ``u_slice3``, 1     1,946        1,269      3,215
=====  ==================  ===========  =========  ======

A chain can pass through inverters between flops, so take the order and the
polarity of each flop from the routed netlist of the hand-off.

Metal fill and density
----------------------

The block carries no metal fill. The routing stages fill the cell rows with
filler cells, without decap cells, and add nothing else. The kit's DRC deck
passed on both levels in their whole sign-off runs without fill, and that
DRC does not check density, as the top's record notes. The top's run took
the slices from their own run and the SRAMs from the kit, and had no layout
for the PHY. You must add the fill over the block's outline and check density
on the filled chip. Timing, parasitics and IR drop were all computed without
fill, so the capacitance that fill adds is in none of the figures here.

Spare cells
-----------

From release 1.3 the block carries clusters of spare cells, so that a later
fix can be made on the metal layers alone (floorplan, "Spare cells"). The
top holds 56 clusters (``t00`` to ``t55``) in its north band and west
column, and the slice holds 22 (``s00`` to ``s21``). The four slices are one
hardened block, so each carries the same 22 clusters, and a fix inside the
slice changes all four alike. No logic cell of either level is more than
250 um from the centre of a cluster.

Every cluster offers the same cells:

=====================  =====  ==============================================
Master                 Count  State in the layout
=====================  =====  ==============================================
``sg13g2_inv_2``       2      inputs tied low, output open
``sg13g2_buf_4``       1      input tied low, output open
``sg13g2_nand2_2``     2      inputs tied low, output open
``sg13g2_nor2_2``      2      inputs tied low, output open
``sg13g2_a21oi_2``     1      inputs tied low, output open
``sg13g2_o21ai_1``     1      inputs tied low, output open
``sg13g2_xor2_1``      1      inputs tied low, output open
``sg13g2_mux2_2``      1      inputs tied low, output open
``sg13g2_sdfrbpq_1``   2      ``CLK``, ``D``, ``SCE``, ``SCD`` and ``RESET_B``
                              tied low, so held in reset with ``Q`` at 0
``sg13g2_tielo``       4      ``tie_0`` to ``tie_3``, driving the 32 tied
                              inputs, 8 each
``sg13g2_tiehi``       2      free, output open
``sg13g2_tielo``       2      free, output open
=====================  =====  ==============================================

Finding the spares
~~~~~~~~~~~~~~~~~~

A spare is any instance whose leaf name has the form
``spare_<cluster>_<cell>``, such as ``spare_t12_mux2_0`` at the top or
``u_slice2/spare_s07_dff_1`` inside a slice. The tie nets are
``spare_<cluster>_tie_net_<k>``. In an OpenROAD or OpenSTA session you can
list them with queries such as::

   get_cells spare_t12_*                # cluster t12 of the top
   get_cells -hierarchical spare_*      # every spare of the linked netlists

The slices' spares show only where the slice's netlist is read, since the
top's netlist holds each slice as one instance. You can also search the
routed netlists of the hand-off and the layouts' DEF files
(``build/hsr_slice_power/spares/final.def`` and ``build/hsr_top_mend/spares/final.def``)
by name::

   grep -E "^ *sg13g2_[a-z0-9_]+ spare_" hsr_slice.v    # every spare of the slice with its master
   grep "^ *- spare_t12_" final.def                     # cluster t12's cells and tie nets

Using a spare in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the cells from the cluster nearest the logic that the fix changes. The
spare cells and tie nets are marked do-not-touch against repair, so clear
the mark on those that the fix takes and leave it on the rest. Then:

#. Disconnect each spare input that the fix uses from its tie net, and
   connect the fix's nets to it on the metal layers. The inputs that the
   fix does not use stay on their tie net, and the tie cell stays with them.
#. Take a constant from a free ``sg13g2_tiehi`` or ``sg13g2_tielo`` of the
   cluster, at most 8 loads on each.
#. A spare flop needs all of its tied inputs moved. ``RESET_B`` goes to the
   reset branch of its domain, or to a free ``sg13g2_tiehi`` if it needs no
   reset, ``CLK`` to a leaf of its clock tree with room under the fanout
   limit of 8, and ``D`` to the fix's data. For scan test, ``SCE`` goes to
   ``scan_en`` and ``SCD`` into the chain that runs through its place. A
   flop that is left out of scan keeps both tied low.

No cell is added, removed or moved, and the fill stays as it is, so the base
layers do not change.

The project's own scan chain trace, floorplan check and flat timing leave
out the spare flops by their names (design review, "Release 1.3 entries",
S1). A spare flop that a fix puts to use would therefore escape the checks
on its chain and its clock. A fix that uses a spare flop must either rename
it or extend those checks to it.

Spares in use
~~~~~~~~~~~~~

Every spare of both levels is free. Release 1.4 took four free tie-high
cells of release 1.3's top for the write-data flops' reset pins. Releases
1.6 and 1.7 lay the top out again from RTL in which those flops have no
reset, and their spare stage places all 56 clusters afresh. The floorplan check fails on
any connected spare output.

The hand-off's slice views come from release 1.5's gated slice
(``build/hsr_slice_power/spares``), and the top's from release 1.7's top
(``build/hsr_top_mend/spares``), whose GDS holds the release 1.5 slices.

Release 1.6 at the pins
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 keeps the block's outline, pins, supplies and clocks. What
changes for software and for the chip (interface description, "AXI4-Lite"
and "Registers"):

- A read is accepted only once the previous read's response has been taken.
- A column-table access takes two ``cfg_clk`` cycles more than before, and
  ``CORE_RESET`` is set from the first ``cfg_clk`` edge after ``rst_n``
  falls.
- An access that meets the fall of ``cfg_rst_n`` may or may not be taken and
  gets no response, so reset the bus master with ``cfg_rst_n``.
- Frames may place their 64 clocks of blanking anywhere in the 1,088-clock
  period (specification, "Pixel buffer").

Release 1.7 at the pins
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 keeps release 1.6's outline, pins, supplies, clocks, port
budgets and register map. What changes for software and for the chip:

- A frame whose second line is padded may be followed by the next frame one
  pixel clock after its frame valid falls, whatever the placement of its
  blanking (specification, "Pixel buffer").
- An estimate that is under way when ``CTRL.ENABLE`` is cleared is dropped.
  ``OFFSET`` and ``SHIFT`` keep the values that they had at the disable
  until the enable clears them (specification, "Clocks, resets and modes").
- ``s_axil_wready`` leaves the top through a buffer, as every other output
  does.

Views of the release 1.5 slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.5 slice is placed and routed afresh from its gated netlist on
release 1.1's floorplan, with the pins where release 1.3 put them. Its LEF
abstract keeps release 1.3's pins, obstructions and size byte for byte
(``make power-lef``), so the top's routing beside the slices stands. The
pins' antenna figures differ, because they describe the slice's own wiring
at each pin, and the Liberty views carry the new slice's timing and power.
Its port registers reach the pins a few hundredths of a nanosecond earlier
than release 1.3's, within the 0.1 ns that the top's budgets allow
(specification, "Release 1.5").

Views of the spare slice
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's slice views were built from the release 1.3 slice.
Its views (LEF and Liberty) of release 1.3 differ from release
1.1's only by the spare cells' area and leakage, because the spares reach
no port and lie on no timing path. The LEF abstract is identical, which
``make spares-slice-lef`` checks byte for byte, and the top's routing
beside the slices is unchanged. The Liberty views of the two releases are
not compared by a check of the project.

Estimates
---------

The following figures rest on an abstract or on a model of a single corner,
and you should take them as estimates:

* The PHY has no layout. Its cell is empty in the GDS, DRC and LVS take it
  as a black box, and its abstract carries assumed antenna figures. The
  timing figures at the PHY boundary, such as the capture hold of +0.470 ns
  at the slow corner (flat timing in the run record "Release 1.1 sign-off"), rest on its launch window of 0.8 to
  2.8 ns, which its Liberty gives and the constraints do not derate.
* The kit's fast SRAM Liberty is characterized at -55 C, while the fast
  corner is at -40 C. Fast-corner hold at the SRAM pins of both levels is an
  estimate.
* Power, the supply current above and the IR drop are static figures at the
  typical corner over one workload. Idle power is judged at the typical
  corner and reported at the slow one (run record "Idle power of the routed
  top", "Slow corner").
* The slice's timing view, written from the layout flow's single
  extraction, reads hold into a slice 45 ps (fast) and 94 ps (slow) larger
  than the sign-off extraction gives (run record "Flat timing across both
  levels", "Flat against the levels"). Flat timing across both levels, which
  passes, is the figure to rely on.
* The slice's abstract carries no antenna figures. Antennas across the slice
  edges were checked on the top's GDS with the slices' layouts merged in
  (``make antenna-strict``, 0 markers in the release run).

Hand-off views
--------------

``make handoff`` builds the views for the chip into ``build/handoff/`` from a
clean checkout:

* the GDS of the top with the slices' layouts merged in, the PHY cell left
  empty
* the LEF abstract
* Liberty for each corner (``slow_1p08V_125C``, ``typ_1p20V_25C`` and
  ``fast_1p32V_m40C``), each written in a timing session with that corner
  alone, because a session with several corners gives the fast view the
  slow clock-to-output and hides hold misses. In the release 1.1 hand-off
  the slice's first clock-to-output arc starts at 1.03 ns in the fast view
  and 2.50 ns in the slow one.
* the routed netlist with the scan chains
* SPEF for each extraction corner
* the SDC of each mode (``func`` and ``shift``)
* the PHY's views
* the slice port budgets (specification, "Slice port budgets")
* a manifest of the files

The tools that run each step are listed in the tools guide in ``tools/``.
