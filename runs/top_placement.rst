First placement of the top
==========================

The top was placed at full size from its synthesized netlist (38,773 cells)
with the slices as their placed abstracts and timing views, the PHY from its
views, scan flops swapped in and eight chains stitched, and the clock ideal.

Scan shift paths between clocks
-------------------------------

The first run missed setup on two shift paths, where the chain stitched by
location passed from one clock domain to another:

::

   u_fifo.storage[0]       <- u_core.u_motion.profile1_word  clk -> pix_clk      -0.608 ns
   u_regs.ctrl_enable      <- u_pix_reset_sync.stage         pix_clk -> cfg_clk  -0.301 ns

The scan flops' Liberty has no condition on the SCD setup check, so holding
``scan_en`` low does not remove these paths, and ``pix_clk`` is not related
to ``clk``. The flow now fills the first chain with the pixel-domain flops
and enters and leaves that run through a FIFO pointer synchronizer: a
``u_fifo.read_gray`` register into its ``u_read_pointer_sync`` first stage,
and a ``u_fifo.write_gray`` register into its ``u_write_pointer_sync`` first
stage. Both are crossings that the constraints already bound with
``set_max_delay``. The floorplan check now fails any other change of clock
domain along a chain.

Capture registers
-----------------

On a trial synthesis of the top RTL in the tree before, the check found that
the placer left 93 of the 112 capture registers more than 100 um from the
PHY pins that feed them, pulled north by the FIFO they write. A region beside
the PHY still left 46 of them out of reach. Each
capture register is now fixed in the row of its pin, from the edge of the
keep-out outwards, and the farthest is 47 um away.

Results
-------

================================  ========  ========  ===========
Run                               WNS (ns)  TNS (ns)  Utilization
================================  ========  ========  ===========
chains by location only           -0.608    -0.91     39.7%
pixel run through synchronizers   +1.040    0         39.5%
current netlist                   +0.465    0         41.1%
================================  ========  ========  ===========

Figures are at the slow corner on wires estimated from the global route.
Before the core was inset from the die edge, the worst path ran from
``m_axis_tready`` (3.1 ns input delay) through the FIFO read select into
``m_axis_tdata`` (+0.40 ns, 8 cells, 4 of them buffers). In the current run it
is the SAD accumulation, ``u_sad.difference`` into ``u_sad.sad`` (+0.47 ns, 24
cells, one of them a buffer), and the core reset reaches the broadcast
through 36 buffers with 1.16 ns to spare. Global routing had no overflow
(15% of the Metal2 to TopMetal1 tracks used). Hold, the clock tree and the
slices' internal paths were not timed here.
