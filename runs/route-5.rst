Scan chain order
================

From route-5 on, the netlist has 14 taps a side (45,524 cells, 11,248
flops), and the floorplan stays as frozen, so the design starts at a higher
utilization (59.5 % routed, cells and SRAMs over the core).

Cause and fix
-------------

Route-4 and route-5 grouped each chain by clock leaf and put the groups in the
order of their mean position along the old chain. Leaves overlap along a
strip, so that order jumps back and forth, and the scan reorder reported::

    scan: leaf changes along the chains 7314 before, 1150 after
    scan: flop to flop length 23927 um before, 68980 um after

Route-6 walks instead from the first flop of the chain into the nearest group
left, and through each group always to its nearest flop left. The hops between
leaves stay as few, and the scan wire comes back to within 12 % of the order
by position.

=====================================  ==========  ==========
figure (45,524 cells)                  route-5     route-6
=====================================  ==========  ==========
flop to flop length of the chains      68,980 um   26,782 um
routed wire length                     412,442 um  377,422 um
hold buffers (CTS + global route)      592         736
worst setup slack, routed, SS          +20.2 ps    +14.7 ps
total negative slack                   0           0
worst hold slack, routed, FF           +9.9 ps     +8.7 ps
router markers                         0           0
=====================================  ==========  ==========

Route-6 is kept. It saves 35,000 um of wire for 144 more hold buffers, and
both runs meet setup and hold by the flow's own timing. Setup in route-6 is
5.5 ps lower, and no run was made to tell how much of that comes from the
order and how much from repair.
