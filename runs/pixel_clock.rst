Pixel clock insertion
=====================

The plan gives ``pix_clk`` a local tree at the PHY with under 0.6 ns of
insertion at the slow corner, test clock mux included, so that the capture
registers keep their hold margin against data that the PHY launches 0.8 ns
after its clock pin. The routed top had 0.752 to 0.816 ns in its first run
(``runs/top_route.rst``) and has 0.763 to 0.790 ns now. Three changes were tried on the same netlist
(39,424 cells at synthesis, 954 pixel-domain registers), each judged after
the clock tree stage with ``make clock-report-top`` on placement wires,
which read 0.846 to 0.865 ns on the stock tree of the same placement.

=========================================  ==============================  ====================
Change                                     Pixel registers lie within      Insertion (ns)
=========================================  ==============================  ====================
stock tree, mux beside the PHY pin         268-603 x 76-1,312 um           0.846 to 0.865
fence of the FIFO and its read mux east    420-603 x 8-711 um              0.858 to 1.037
of the PHY (200 x 710 um, 60% full)
the same fence in a 700 um west column     280 x 507 um fence              0.884 to 1.022
(die 80 um wider)
tree rebuilt by hand in four levels of     268-603 x 76-1,312 um           0.849 to 0.947
inverters (2 trunks, 16 branches, 128
leaves) under the mux
=========================================  ==============================  ====================

The fences pulled the registers together but not the tree. The tree builder
still used five levels below the mux, and the mux then drove a long net to
the tree's root, which took it from 0.20 to 0.31 ns. A first fence of the
pixel flops alone left their 816 storage outputs to leave a strip that the
PHY and ``u_slice0`` close on both sides, and global routing overflowed on
30,000 edges. The hand-built tree has the fewest levels that the Liberty
fanout limit of 8 allows for 954 registers, but each level costs 0.12 to
0.17 ns at the slow corner, because the large inverters that cross the
region load the level above:

::

   u_pix_clock_mux.u_cell/X (sg13g2_mux2_2)     0.29   0.32
   pixel_clock_root_0/Y (sg13g2_inv_16)         0.10   0.42
   pixel_clock_trunk_1/Y (sg13g2_inv_16)        0.17   0.60
   pixel_clock_branch_15/Y (sg13g2_inv_16)      0.15   0.79
   pixel_clock_leaf_127/Y (sg13g2_inv_8)        0.12   0.93

The mux alone takes 0.2 ns, and four levels of 0.1 ns are the least that
954 registers under the fanout limit need, so 0.6 ns is out of reach at the
slow corner in this library. None of the three changes was kept. The flow
builds the stock tree with the mux beside the PHY pin.

The limit stands for the capture's hold margin, which the plan put at about
0.08 ns with 0.6 ns of insertion. The scan flop's hold time is negative
(-0.26 ns at the slow corner), so the capture keeps +0.333 ns of hold slack
at the slow corner and over +0.55 ns at the fast one with the insertion
above. The item stays open in ``signoff/pending`` under
``clock_report_top`` with the routed figure.

The capture rule in place of the limit
--------------------------------------

The 0.6 ns figure is withdrawn. The specification ("Clocks, resets and
modes") now sets the capture itself: at least 0.1 ns of hold slack on every
PHY-to-capture path at the slow and at the fast corner, timed flat with the
5% derate and 0.05 ns of hold uncertainty, with the PHY launching 0.8 ns
after its clock pin. ``make clock-report-top`` derives each capture
register's insertion budget from its hold slack and holds the whole pixel
tree to the least budget, and ``make flat-timing`` checks the slack itself.
On the same routed top as above:

======  ==================  =============  ==========  ============
Corner  Insertion (ns)      Budget (ns)    Clock       Flat
                                           report      capture
                                           hold (ns)   hold (ns)
======  ==================  =============  ==========  ============
slow    0.763 to 0.790      1.000          +0.330      +0.308
fast    0.327 to 0.338      0.794          +0.564      +0.552
======  ==================  =============  ==========  ============

The least slack at both corners is at ``u_capture.in_frame_valid[7]``, whose
path holds one hold buffer from the flow (0.128 ns at the slow corner). The
capture flop's hold time there is -0.223 ns (slow) and -0.093 ns (fast).
Both checks fail when the floor is raised to 1.0 ns
(``make clock-report-top-test``, ``make flat-timing-test``). The pending
item was removed.

Release 1.1
-----------

In release 1.1 the pixel tree reaches its registers 0.42 ns later at the slow
corner than in release 1.0, at 1.161 against 0.742 ns. The pixel domain is
the same in both netlists, with 954 registers on ``pix_clk``, so the
difference lies in the layout. Global placement put the pixel FIFO in the
north band, and the tree now has to reach from the PHY in the southwest
corner to the north band.

Cause
~~~~~

In release 1.0 the placer put the FIFO beside the PHY, next to the capture
that writes it. In release 1.1 it put all 832 FIFO registers at y = 1,584 to
1,943 um, next to the framer and the lane checks that read it. The three
pixel reset synchronizers and the seven capture registers that the floorplan
leaves free went with them. Only the 112 capture registers that the floorplan
fixes stayed beside the PHY. The FIFO's write and read logic moved with its
registers, so the whole FIFO changed sides. Its connections are the same in
both releases. The tree builder balances the whole tree to its latest
register, and it needed nine cells between the PHY pin and each register
where release 1.0 needed five.

The tree builder also moved ``u_pix_clock_mux`` away from the pin, in both
releases. The clock tree stage puts the mux beside the pin and legalizes it
there, but leaves it movable. The tree stage's report, written before any
repair, already shows two ``sg13g2_inv_16`` ahead of the mux in release 1.1,
and they lie on the way from the pin to the mux's final place, 1,364 um
away. In release 1.0 the mux moved 406 um. The clock of the 112 fixed capture
registers, which sit at the pin, therefore runs north to the mux and back
south again. No repair, routing or ECO stage changed the tree afterwards. The
final layout of each release has exactly the tree cells of its clock tree
stage, with the same sizes and places.

The cause lies in the flow, not in the design change. Release 1.1 added no
pixel-domain register and changed none of the FIFO's connections. The flow
leaves the FIFO free in global placement (``flow/top/place.tcl``), and the
only pixel registers that the floorplan holds are the capture registers
(``flow/top/floorplan.tcl``), so the netlist change in the north band was
enough to move the FIFO. The mux is left movable by ``flow/top/cts.tcl``,
which sets it ``PLACED``.

The later clock also cost capture hold, which the hold repair of the tree
stage paid back with an ``sg13g2_dlygate4sd3_1`` (0.58 ns at the slow corner)
on each of the 112 PHY data inputs. Release 1.0 has an ``sg13g2_buf_1`` from
routing on 111 of them. These cells are why the capture hold slack rose with
the longer tree, and why the clock report still passes the tree against its
budget. The capture's gain in hold that the Release 1.1 sign-off record
("Figures against release 1.0") notes comes from them.

Fixes tried
~~~~~~~~~~~

Four layouts of the same netlist were run from the floorplan to global or
detailed routing, each with one change to the flow. None was kept, so the
release 1.1 layout stands, and its capture hold (+0.470 ns flat at the slow
corner) and idle figure (6.59%) are those of the release 1.1 sign-off
record. The insertion estimates come from the tree script on each clock tree
stage's ``cts.def`` with placement parasitics, where release 1.0 reads 0.738
to 0.796 ns and release 1.1 reads 1.311 to 1.398 ns.

===================================  ========================================  ==========================================
Change                               Timing                                    Outcome
===================================  ========================================  ==========================================
region for ``u_fifo`` and            -1.385 ns at placement's global route,    not routed: the FIFO's read paths to the
``u_pix_reset_sync``, x 268 to 620,  on the FIFO's read paths to the framer    framer cost 2.4 ns of setup
y 0 to 1,312 um, and the mux
``FIRM``
the same region up to y = 910 um     +0.195 ns at placement; tree estimate     global routing overflowed: 1,142 nets
                                     0.813 to 1.150 ns                         across the channel between the PHY and
                                                                               ``u_profile0`` (742 tracks)
the same region from x = 420 um      +0.059 ns at placement, +1.290 ns after   global routing overflowed: 1,699 nets
                                     the tree                                  across the same channel (885 tracks)
mux ``FIRM`` alone                   routed, +0.984 ns setup; shift hold       insertion 1.187 to 1.264 ns (tree script,
                                     after the ECO -0.453 ns                   routed), later than release 1.1
===================================  ========================================  ==========================================

Holding the FIFO by the PHY sends its read side, 96 data bits and the
pointers, through the channel between the PHY and the SRAM column above it,
where the SRAM's pins already face. Keeping the mux at the pin alone added a
level, because the tree then runs from the pin to the FIFO in the north band.
A layout that gets release 1.0's tree back needs the FIFO's read side to
leave the corner on another route, for example a wider channel above the
PHY, which changes the floorplan of every macro in the west column. That was
not tried.

Figures
~~~~~~~

The clock report is ``make clock-report-top`` from each release's sign-off
run. The tree script is ``scripts/pixel_clock_tree.tcl`` in OpenROAD on each
release's ``final.def`` with ``final.spef`` at the slow corner, or on
``placed.def`` for the placement row. The stage log is the release's clock
tree stage log. Places are in um, with the PHY pin at (400, 250).

======================================  ======================  ======================  ===============
Figure                                  Release 1.0             Release 1.1             Source
======================================  ======================  ======================  ===============
Insertion, slow                         0.688 to 0.742 ns       1.073 to 1.161 ns       clock report
Insertion, slow                         0.701 to 0.755 ns       1.080 to 1.168 ns       tree script
Insertion, fast                         0.299 to 0.318 ns       0.467 to 0.506 ns       clock report
Insertion, tree stage estimate          0.700 to 0.726 ns       1.172 to 1.211 ns       stage log
Cells from the PHY pin to a register    5                       9                       tree script
Tree buffers and inverters              157                     156                     stage log
Tree wire                               16,714 um               18,888 um               tree script
Mux after placement                     (609, 696)              (634, 1,871)            tree script
Mux after the flow's move               (420, 246)              (420, 246)              stage log
Mux in the final layout                 (511, 544), 406 um      (615, 1,399), 1,364 um  tree script
                                        from the pin            from the pin
FIFO registers (832)                    x 305 to 603,           x 515 to 1,051,         tree script
                                        y 204 to 903            y 1,584 to 1,943
Free capture registers (7)              y 249 to 601            y 1,765 to 1,852        tree script
Pixel reset synchronizers (3)           y 1,357 to 1,383        y 1,909 to 1,924        tree script
Tree cells changed after the tree       none                    none                    ``cts.def`` and
stage                                                                                   ``final.def``
Cells on the PHY data inputs            111 ``buf_1``           112 ``dlygate4sd3_1``   ``final.def``
Least capture hold slack, slow          +0.303 ns               +0.494 ns               clock report
======================================  ======================  ======================  ===============

The tree script gives each stage of the tree as follows. The delays are the
late clock paths to the latest register of each release,
``u_fifo.storage[2][98]`` and ``u_fifo.storage[7][60]``, at the slow corner.
The wire is the routed length of all nets that the stage drives.

================  ==============================  ==========  ==================================  ==========
Stage             Release 1.0 cells (delay, ns)   Wire (um)   Release 1.1 cells (delay, ns)       Wire (um)
================  ==============================  ==========  ==================================  ==========
PHY pin           none                            438         none                                488
Ahead of the mux  none                                        ``inv_16`` (0.048)                  363
                                                              ``inv_16`` (0.055)                  521
Mux               ``mux2_2`` (0.189)              10          ``mux2_2`` (0.279)                  3
Root              ``buf_16`` (0.200)              734         ``inv_16`` (0.141)                  1,257
Trunk             6 ``buf_16`` (0.187)            1,783       1 ``inv_8``, 2 ``inv_2`` (0.163)    592
                                                              1 ``buf_8``, 2 ``buf_16`` (0.159)   599
                                                              6 of ``buf_4`` to ``buf_16``        1,665
                                                              (0.151)
Branch            28 ``inv_8`` and ``inv_16``     3,846       21 ``inv_8`` (0.086)                3,602
                  (0.092)
Leaf              122 ``inv_2`` to ``inv_8``      9,902       120 ``inv_4`` and ``inv_8``         9,799
                  (0.087)                                     (0.085)
Insertion         0.755 ns                                    1.168 ns
================  ==============================  ==========  ==================================  ==========

The two inverters ahead of the mux (0.103 ns), the slower mux (+0.090 ns) and
the two added trunk stages (+0.286 ns) account for the 0.413 ns between the
two columns, less 0.06 ns that the lighter root saves. Lines from the reports:

::

   release 1.0, clock report, slow
   pix_clk         954      0.688      0.742      0.715      0.054
   release 1.1, clock report, slow
   pix_clk         954      1.073      1.161      1.125      0.088
   both releases, clock tree stage log
   cts: u_pix_clock_mux.u_cell placed at 420.0 245.7 um
   release 1.0, tree script
   pixel: u_pix_clock_mux.u_cell at 511.2 544.3 um, PLACED, 406 um from u_phy/pix_clk
   pixel: u_fifo              832 registers, x 305 to 603 um, y 204 to 903 um, centre 500 561 um, level 5
   release 1.1, tree script
   pixel: u_pix_clock_mux.u_cell at 614.9 1398.6 um, PLACED, 1364 um from u_phy/pix_clk
   pixel: u_fifo              832 registers, x 515 to 1051 um, y 1584 to 1943 um, centre 790 1778 um, level 9
   release 1.1, tree script, clock of the tightest capture register
        1    0.096    0.037    0.048    0.048 v clkbuf_0__00278_/Y (sg13g2_inv_16)
        1    0.076    0.043    0.055    0.103 ^ clkbuf_leaf_0__00278_/Y (sg13g2_inv_16)
        1    0.042    0.170    0.279    0.382 ^ u_pix_clock_mux.u_cell/X (sg13g2_mux2_2)
        3    0.200    0.103    0.141    0.523 v clkbuf_0__00524_/Y (sg13g2_inv_16)
        1    0.071    0.077    0.101    0.624 ^ clkbuf_2_0_0__00524_/Y (sg13g2_inv_8)
        1    0.016    0.035    0.134    0.759 ^ clkbuf_3_0_0__00524_/X (sg13g2_buf_8)
        2    0.070    0.072    0.142    0.900 ^ clkbuf_4_0_0__00524_/X (sg13g2_buf_8)
        7    0.104    0.082    0.101    1.001 v clkbuf_5_1__f__00524_/Y (sg13g2_inv_8)
        8    0.031    0.067    0.086    1.087 ^ clkbuf_leaf_8__00524_/Y (sg13g2_inv_4)

Not checked
~~~~~~~~~~~

* The share of the 0.42 ns that the mux's move alone costs was not
  measured. The trial that held the mux at the pin also changed the tree
  builder's topology.
* Why global placement put the FIFO in the north band in release 1.1 was not
  found. The timing-driven pass of release 1.0 saw a worst slack of -0.92 ns
  and that of release 1.1 none, which weighs the nets differently, but this
  was not followed.
* The PHY view gives ``pix_clk`` no drive, so the timer takes the wire from
  the pin to the first cell as driven by an ideal source (438 um in release
  1.0 and 488 um in release 1.1). What the PHY's driver gives on that
  wire was not checked.
* The tree script reads 0.007 to 0.013 ns more than the clock report. It gave
  the same figures with ``final.spef`` and with the clock report's own
  extraction, so the difference lies in the timers.
* Scan mode, in which the mux's test input hangs on the core tree, and the
  power and area of the 112 delay cells were not looked at.

Running the tree script
~~~~~~~~~~~~~~~~~~~~~~~

You run ``scripts/pixel_clock_tree.tcl`` from the top of the checkout on a
top layout. It reads the same settings and views as the clock report, and
``PLATFORM_DIR`` and ``SRAM_DIR`` default to the kit under ``FLOW_HOME`` and
``PDK_ROOT``:

::

   DEF=build/hsr_top/final.def SPEF=build/hsr_top/final.spef \
     SDC=constraints/hsr_top_func.sdc SLICE_VIEWS=build/hsr_slice/final/views \
     OUT=/tmp/pixel_clock CORNER=slow openroad -exit -no_init scripts/pixel_clock_tree.tcl

Without ``SPEF`` the script lists the tree and where its registers lie, which
also works on ``placed.def`` and ``cts.def``. With it, the script adds the
insertion of each register group, the clock path to the latest register and
the tightest capture path from the PHY. One layout takes about 25 s. Both
releases were read with this checkout's views and constraints, which did not
change between the releases.
