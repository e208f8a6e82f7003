First detailed route
====================

The netlist with the finished control logic (41,693 cells, NTAPS 12) was
taken from the floorplan through detailed routing with ``make route``. Timing
and global routing passed, but the router left four markers, and hold repair
had added 2,805 buffers.

Router markers
--------------

All four markers sit where two SRAMs of the outer column abut::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 95.85 50.64 ) - ( 95.87 50.69 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 95.85 92.64 ) - ( 95.87 92.69 ): ...

The lowest pin of the SRAM (``rd_out[0]``) lies 0.048 um above its bottom
edge, and the M4 blockage of the SRAM below ends at that edge, so the wire into
the pin cannot keep its spacing. ``flow/macros.tcl`` now stacks the outer
column with a gap of ten M4 tracks (0.48 um), which keeps the pins on the
track grid and takes 1.92 um of the 15.2 um that the column leaves free.

Hold buffers
------------

Of the 2,772 hold buffer chains in the routed design, 2,708 end on a scan
input (SI) and almost all are one buffer long. The chains were stitched by
position at placement, so a hop often joins flops on different leaves of the
clock tree, where the early and late derates on the branches that are not
shared cost more than the 40 ps clock-to-QN at FF leaves. The chains are now
regrouped by clock leaf after the tree is built (``flow/scan_reorder.tcl``,
run by ``flow/cts_repair.tcl`` before repair), and a hop inside one leaf
needs no buffer.

=================================  ==========  ==========
figure                             route-3     route-4
=================================  ==========  ==========
worst setup slack after CTS        +18.8 ps    +18.5 ps
hold buffers at CTS                1,356       199
hold buffers at global route       1,449       202
router markers                     4           0
routed wire length                 351,026 um  398,914 um
final worst setup slack (SS)       not run     +18.4 ps
final worst hold slack             not run     +7.3 ps
=================================  ==========  ==========

Route-4 is route-3 with both fixes. It routed clean, but its wire grew by
48,000 um, which route-5 traces to the order of the groups.
