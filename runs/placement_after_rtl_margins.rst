Placement after the RTL margin changes
======================================

Both levels were synthesized and placed from a clean checkout of commit
cc2071b by the CI test command (``make ci``), after the reset stages, the
stream skid register, the SAD select copies and the lane-band pixel register
went in. Figures are at the slow corner with scan flops, clock gates, 5%
derates and 0.25 ns of setup uncertainty, on an ideal clock.

=========  ===========  =======================  ========================  ===========
Level      Cells        WNS at placement (ns)    WNS at global route (ns)  Utilization
=========  ===========  =======================  ========================  ===========
hsr_slice  13,168       -0.027                   -0.097                    65.6%
hsr_top    39,461       +1.119                   +0.94                     41.7%
=========  ===========  =======================  ========================  ===========

Before the changes the top placed at +0.57 ns and the slice at +0.15 ns
(see the first placement records). The top gained 0.55 ns, because its core
reset now fans out from ten regional stages rather than one synchronizer. The
slice lost 0.18 ns. Its worst path at placement is now the read of the delay
memory into ``u_delay.word``:

::

   The worst path runs from u_delay.u_delay_mem.u_macro/A_CLK to
   u_delay.word[30]$_DFF_PN0_/D, with slack -0.027.

This path relies on the memory clock leading the registers, which the clock
tree provides (the slice clock tree stage builds the lead, see the slice
routing record), so it is not changed in the RTL. At global route the worst
slice path is the recovery check of ``rst_n`` into the bank address
registers, through 12 buffers on the 4.5 ns input budget (-0.097 ns). Both
lie within the 0.39 ns (5% of the period) that placement may miss by.

Total CI time for the run was 10 min 25 s on the shared machine. Hold was not
timed at placement.
