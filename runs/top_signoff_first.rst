First sign-off run of the routed top
====================================

The CI test command built both levels from a clean checkout of commit
514ec97 through routing. The sign-off command then ran its function, logic,
timing and layout groups on that top (``--only function,logic,timing,layout``;
DRC and LVS, which take most of a top's run, were left out). Its verdict was
SIGNOFF FAIL with 18 checks passed:

::

   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   OPEN  structure    fail unread_input: ... s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   OPEN  equiv        fail macros: 8 of 1088 macro inputs differ ...: u_slice3/scan_in[0], ...
   OPEN  rtl          error registers: 35 of 10147 registers' next states are undecided ...
   FAIL  gatesim, crossings, power, ir: nothing fails under their pending rows

=====================================  ===========
Figure                                 Value
=====================================  ===========
setup slack, func, slow                +1.282 ns
hold slack, func, fast                 +0.099 ns
hold slack, shift, fast                +0.060 ns
clock latency (mean)                   2.506 ns
clock skew                             0.346 ns
power (workload)                       68.7 mW
static IR drop                         0.653% (7.8 mV)
synthesized cells                      39,406
=====================================  ===========

The allowance for the unread AXI4-Lite address bits named a bus range,
which the structure check does not expand; the bits are now named one by
one. The equivalence and rtl checks count the slice ``scan_in`` pins as
differing macro inputs, because the layout feeds them from the top's own
flops at the head of each chain while the RTL wires them from the top ports.
``[[inserted]]`` takes only ports (``u_slice*/scan_in*`` was refused: "matches
no port of the final netlist"), so the equivalence job on the placed netlist,
which restores the RTL's wiring of those pins with scan held off, stands in.
The IR drop is fed at the straps' ends with ideal supplies.

Not run: DRC and LVS on the top GDS, and a whole run with ``--record``.
