First clock tree and routing of the top
=======================================

The top was taken from its ``placed.def`` (39,461 cells at synthesis)
through the clock trees, routing, fill and GDS, with the slices as their
routed views and GDS. Each stage took under a minute on 8 threads, so each
change below was judged on a full run of the stage. The router lines behind
this record are in ``tools/excerpts/top_route.txt``.

Test clock muxes
----------------

The first tree put every register of the top on ``clk``, 9,964 sinks
with the slice and memory pins. The tree builder had followed ``clk``
through the test inputs of ``u_pix_clock_mux`` and ``u_cfg_clock_mux``,
which the functional constraints disable, and built the pixel and register
trees as branches below them. ``pix_clk`` was left with one sink, the mux,
1 mm from the PHY. The stage now moves the pixel mux beside the PHY pin and
takes the muxes' ``clk`` inputs off while the trees are built, so each clock
gets a tree of its own:

::

   clock: clk, 8772 registers, insertion 2.338 to 2.697 ns, mean 2.382 ns, spread 0.359 ns
   clock: cfg_clk, 231 registers, insertion 0.690 to 0.700 ns, mean 0.693 ns, spread 0.010 ns
   clock: pix_clk, 953 registers, insertion 0.791 to 0.805 ns, mean 0.798 ns, spread 0.014 ns

The muxes' ``clk`` inputs were first joined to the nearest core tree net
after the tree. Sign-off then found 328 hold misses in shift mode, up to
-2.7 ns, because the pixel and register domains were clocked far from the
core registers there. Each input is now joined to the upright core tree net
whose arrival puts that domain on the core mean in shift, with a cost of
0.2 ns a millimetre for distance. That left 113 misses. Of these, 112 were
PHY outputs into the capture registers, timed from ``pix_clk`` to ``clk``,
which is no real path in shift because the registers load their scan
inputs, so the shift constraints now bound it without a hold check. The
other misses were ``cfg_rst_n`` into ``u_cfg_reset_sync.stage[1]`` (removal,
-0.25 ns) and ``u_cfg_reset_sample.stage[0]`` (hold, -0.20 ns). The tester's
inputs count from the core mean with no hold budget, so the register domain
is now aimed 0.3 ns ahead of the core in shift:

::

   cts: u_pix_clock_mux.u_cell/A1 on clknet_10_0_0_clk at 1.513 ns, aim 1.478 ns
   cts: u_cfg_clock_mux.u_cell/A1 on clknet_9_0_0_clk at 1.376 ns, aim 1.379 ns

Register clock
--------------

``cfg_clk`` is related to ``clk``, and its tree came out 1.7 ns shorter than
the core tree. Hold repair after the tree then took 569 buffers, 178 of them
on paths into ``u_core`` and 45 into ``u_regs``. A chain of 14
``sg13g2_buf_4`` ahead of the mux's functional input now brings the register
domain to the core mean, and setup at the tree went from +0.090 to +1.103 ns
because the core-to-register paths no longer lose the 1.7 ns. The chain
first sat behind the mux, where it also delayed the domain in shift mode,
and was moved ahead of it.

Slice branches
--------------

The first clock reports put the slice registers up to 0.53 ns ahead of the
top registers and the slice pins 0.26 ns apart, while the stage itself saw
them balanced. The report had estimated the clock wires without the routing
layers, which the stage sets, and so priced the long trunks on a thin layer.
With the layers set, the report agrees with the stage, and no delay buffer
was needed ahead of a slice pin.

Ports and hold after extraction
-------------------------------

Sign-off's electrical check found 59 input pins that meet logic with no
buffer (``cfg_rst_n``, ``m_axis_tready`` and the AXI4-Lite inputs). The
routing stage now buffers each input pin unless it drives buffers alone or
the data pin of a single register (68 pins). A first version also passed pins
that drove a register and a buffer, which left ``cfg_rst_n`` bare once hold
repair had put a buffer on its reset branch.

The output buffers first put each port on a net of its own. The netlist
written from the routed top then held 185 assign statements, which the scan
chain tracer refuses, and a netlist written from the DEF would join the
register's net to the port by name and short the buffer. The register and its
loads now move to a new net, and the port keeps its net.

The first routed top met hold by only 0.032 ns at the fast corner, on
``scan_in[7]`` into ``u_core.u_merge.u_axis_fifo.m_axis_tdata[48]``, with
0.066 ns on another scan input and 0.078 ns into the partial profile memory.
The repair rounds on the extracted wires now repair hold to 0.1 ns too, and
hold at the fast corner rose to +0.126 ns.

Results
-------

========================================  ========  ========  =========  =========  ========  ===
Run                                       WNS (ns)  TNS (ns)  Hold slow  Hold fast  Overflow  DRC
========================================  ========  ========  =========  =========  ========  ===
tree through the test clock muxes         +0.120    0         +0.111     +0.093
tree with the mux inputs off              +0.090    0         +0.209     +0.090
route of that tree                        +0.391    0         +0.189     +0.053     0         0
register tree delayed to the core         +1.103    0         +0.209     +0.089
route, load repair only when extracted    +0.709    0         +0.173     +0.032     0         0
route, hold repair when extracted         +0.710    0         +0.349     +0.126     0         0
tree, shift-mode mux inputs               +1.108    0         +0.099     +0.099
global route, input pins buffered         +0.988    0         +0.190     +0.080     0
route, input pins buffered                +1.109    0         +0.331     +0.136     0         0
tree, register domain early in shift      +1.306    0         +0.099     +0.096
route, every mixed input pin buffered     +1.204    0         +0.335     +0.136     0         0
route, port nets keep their names         +1.237    0         +0.333     +0.133     0         0
========================================  ========  ========  =========  =========  ========  ===

WNS is at the slow corner on the stage's own estimates (tree, global route)
or extraction (route). The worst setup path of the last run is the SAD
accumulation ``u_core.u_motion.u_sad.difference[50]`` into ``u_sad.sad[73]``
(+1.237 ns), then the table memory read into
``u_core.u_broadcast.read_data[19]`` (+1.239 ns). Global routing had no
overflow and used 15.7% of the tracks. The routed top has 49,620 cells
without fill (998,631 um2, 43.7% of the rows).

On the routed top the clock report gives:

::

   clock: clk, 8960 registers, insertion 2.264 to 2.619 ns, mean 2.334 ns, spread 0.355 ns
   clock: cfg_clk, 231 registers, insertion 2.489 to 2.509 ns, mean 2.504 ns, spread 0.020 ns
   clock: pix_clk, 953 registers, insertion 0.752 to 0.816 ns, mean 0.795 ns, spread 0.064 ns
   clock: slice clock pins within 0.033 ns, limit 0.05 ns
   clock: FAIL, pix_clk insertion 0.816 ns over 0.60 ns

The slice registers lie +0.038 to +0.070 ns from the top mean and the top
memory clock pins -0.068 to -0.020 ns. The pixel tree takes 0.2 ns in the
mux and five stages for 953 registers spread over 900 um north of the PHY,
so it misses the 0.6 ns limit. With at most 8 loads a buffer, 953 registers
need four levels below the mux, which alone leaves little room under 0.6 ns
at the slow corner. The capture hold that the limit protects is +0.333 ns at
the slow corner and over +0.55 ns at the fast one, because the scan flop's
hold time is -0.26 ns.

Sign-off
--------

Sign-off's placement, macros, grid, routing, antenna, parasitics, corners,
slack, clocks, electrical, sdc, constrained and exceptions checks pass on the
last ``final.def``, with the routed slice views in place of the placed ones
that the committed configuration names. Its structure check fails on 8 top
inputs that the RTL never reads (``s_axil_araddr[1:0]``,
``s_axil_awaddr[1:0]`` and ``s_axil_wstrb``), which the configuration does
not list yet.

===========================  ========  =========  ========  =========
Mode                         Setup     Hold slow  Hold typ  Hold fast
===========================  ========  =========  ========  =========
func                         +1.104    +0.301     +0.221    +0.099
shift                        +6.373    +0.193     +0.092    +0.043
===========================  ========  =========  ========  =========

Figures are in ns, setup at the slow corner. Sign-off extracts with maximum
RC at the slow corner and minimum RC at the fast one. It reads a mean
``clk`` latency of 2.356 ns, a clock skew of 0.513 ns and a clock slew of
55 ps at the slow corner, and no router violation.

The kit's antenna deck, changed so that a diode counts for a layer only
where the metal up to that layer already joins it to the gate, found nothing in ``final.gds`` with the
slices' layouts in place (31 rules, 16 minutes).

The scan shift bench passes on ``final.v`` with the routed slice netlist in
each slice (8 chains of 3,211 to 3,217 flops), so the test clock muxes'
``clk`` inputs reach every chain upright. Its routing check does not
count the 10 markers that the router's own checker reports from the
floorplan (``VDDRX`` and ``VSSRX`` on Metal5 across the routing obstruction
north of the PHY, and seven ``VSS`` straps on TopMetal1 ending 1 um from it).

Open points
-----------

* The pixel clock insertion is 0.82 ns against the 0.6 ns limit. Capture
  hold holds, so the limit may be restated as a hold margin, or the pixel
  registers may be placed closer to the PHY.
* The sign-off configuration of the top still names the placed slice views,
  which the early check on ``placed.def`` reads. For the routed top it must
  name ``build/hsr_slice/final/views``.
* The layout comes from the RTL of commit 7103d61. ``final.v`` is proved
  equal to that RTL with ``scan_en`` and ``scan_mode`` at 0, like
  ``placed.v``. Both differ from the RTL after the later capture and
  sequencer changes (first at ``u_profile_partial.u_macro.A_CLK``), so the
  top must be synthesized and laid out again for them.
* The first version of ``make clock-report-top-test`` called make again on
  ``placed.def``, which synthesized and placed the top anew from the same
  RTL. The report targets now read the layout as it stands.
* Not run: the kit's DRC and LVS decks on ``final.gds``, IR drop and power,
  and a whole sign-off run.
