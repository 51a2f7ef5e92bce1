Spare cells of release 1.3
==========================

Release 1.3 puts clusters of spare cells into the signed-off layouts of both
levels, so that a later fix can be made on the metal layers alone. The
slice's clusters go into release 1.1's final slice database, the top's into
release 1.2's final top database (``hsr_top_eco``), which then takes the
spare slice's views. The function does not change. The cluster, the grid and
the places kept clear are in the floorplan document ("Spare cells"). This
record gives the estimate, the figures before and after, and what failed on
the way. Unless a line says otherwise, the figures are those of the release
run at commit ``8827b1d`` (``runs/release_1_3_signoff.rst``).

Clusters and distance
---------------------

=============================================  ==================  ==================
Figure                                         Slice               Top
=============================================  ==================  ==================
grid distance (rule 250 um, less the margin)   180 um              220 um
clusters                                       22                  56
spare cells, ties included                     462                 1,176
spare gates                                    286                 728
largest distance, logic cell to cluster        173.1 um            215.9 um
spare cell farthest from its grid point        62.2 um             59.5 um
rows kept clear by port and capture registers  20 (175 registers)  13 (153 registers)
=============================================  ==================  ==================

The largest distances are those of the floorplan check's spare items
(``make spare-check-floorplan-slice`` and the spare top's floorplan check
in ``make spare-signoff-scripts``). At the slice the farthest cell is a
buffer beside lane A's odd bank, at the top ``output_buffer_irq`` in the
northwest corner.

Estimate against the sign-off
-----------------------------

The goals were set from the stage's own count (``scripts/def_changes.py``
against the start DEF) before the first whole sign-off run of each level.
The count of rerouted nets is the tie nets plus the released nets whose
wiring the router took up again beside the new pins.

=================  =======================  =========  =========
Figure             Estimate                 Goal       Measured
=================  =======================  =========  =========
slice cells added  22 x 17 with a pin       374        374
slice removed      none                     0          0
slice moved        none                     0          0
slice rerouted     88 tie nets + 178        300        266
top cells added    56 x 17 with a pin       952        952
top removed        none                     0          0
top moved          none                     0          0
top rerouted       224 tie nets + 177       450        401
=================  =======================  =========  =========

The first goals on cells added were the whole clusters, 462 and 1,176. The
slice's first sign-off run in the working build read 374: the sign-off
leaves out the four free tie cells of each cluster, whose outputs are open,
as it leaves out fill. The goals were set to 17 cells a cluster before the
release run, and ``make spare-changes`` holds the stage to all 21 by name.

Before and after
----------------

Sign-off figures of release 1.1's slice and release 1.2's top
(``runs/signoff.csv``) against the spare levels:

=========================  ==============  ==============  ==============  ==============
Figure                     Slice 1.1       Slice 1.3       Top 1.2         Top 1.3
=========================  ==============  ==============  ==============  ==============
setup slack                +0.345 ns       +0.342 ns       +0.203 ns       +0.203 ns
hold slack                 +0.082 ns       +0.082 ns       +0.093 ns       +0.093 ns
static IR drop             0.069%          0.069%          0.596%          0.596%
power, workload            33.760 mW       33.764 mW       195.929 mW      195.952 mW
cell area                  374,164 um2     381,109 um2     1,005,720 um2   1,023,398 um2
wire length                1,452,550 um    1,458,082 um    3,543,520 um    3,554,553 um
=========================  ==============  ==============  ==============  ==============

The spare slice loses 3 ps of setup on its port-budget paths, because the
router took up 178 released nets again beside the new tie pins. Hold, drop
and power do not move. The spare slice's abstract is byte for byte release
1.1's (``make spares-slice-lef``), so the top's routing beside the slices
stands.

What failed or was left unchecked
---------------------------------

* The first slice stage found 18 port registers, because it traced the
  ports through buffers only. The floorplan check's spare items, written
  apart from the stage, found 175 through the hold delay cells and failed
  two cells of cluster ``s03`` inside a port register span. The stage now
  traces through delay cells as well.
* The first stage named its new fill ``spare_fill_*``, which the spare
  checks would have counted as spares, and named the tie nets as their tie
  cells, which the sign-off's netlist reader refused. Both were renamed
  before any sign-off run was kept.
* The slice's clock report counted the spare flops' tied clocks as
  registers with an insertion of -inf and failed. It now leaves spares out
  by name, and fails on any other clock pin without an arrival, which it
  used to skip (``make spare-clock-test``).
* The spare checks of placement were seen to fail on memory halos, port
  register spans and every cluster item, but never on an obstruction, a
  channel between slices, the PHY keep-out or a capture register span,
  because no layout at hand puts a spare there.
* The Liberty views of the spare slice are not compared with release
  1.1's. They differ by the spares' area and leakage alone only by
  reasoning, since no spare reaches a port.
* antenna-strict, the stricter antenna deck on the top's GDS, ran on
  release 1.1's GDS only, as before.
