First placement of the slice
============================

The slice was first placed from a trial synthesis of the slice RTL in the
tree at that time (12,648 cells), at full size, with the scan flops swapped
in, both chains stitched and the clock ideal. Placement met setup, but the
estimate from global routing did not:

::

   place: worst slack 0.161 ns, total negative slack 0.00 ns
   place_global_route: worst slack -0.357 ns, total negative slack -0.49 ns

The worst path ran from the ``result_saturated`` register to its output
port. The register had been pulled south towards the lane bands that feed
it, 1,198 um from its pin on the north edge, so 1.55 ns of the 3.06 ns that
the 4.5 ns output budget leaves went to buffers on that one wire.

The specification registers every slice port next to the port, so the flow
now fixes each port register in the rows under its pin, at most 40 um along
the edge, for the timing-driven placement, and releases it for legalization.
The same trial netlist then met timing at global route, and so did the
current netlist (13,227 cells).

=====================  =================  ============  ========  ===========
Netlist                Port registers     WNS (ns)      TNS (ns)  Utilization
=====================  =================  ============  ========  ===========
trial, 12,648 cells    placed freely      -0.357        -0.49     66.0%
trial, 12,648 cells    fixed under pins   +0.050        0         66.1%
current, 13,227 cells  fixed under pins   +0.190        0         65.5%
=====================  =================  ============  ========  ===========

WNS and TNS are at the slow corner with 5% derates and 0.25 ns of setup
uncertainty, on wires estimated from the global route. Global routing had no
overflow (20% of the Metal2 to Metal5 tracks used).

The worst path of the current netlist is the read of ``u_bank_b_even`` into
``u_update_b_even.read_word`` (+0.19 ns, the memory's access and two
buffers). It relies on the memory clock coming early from the tree, as the
plan's clock structure says, and is unchecked until the tree is built. Hold,
routing and extracted timing were not run.
