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
