Floorplan sizes
===============

The outline is sized from the netlist of the frozen RTL and then kept. It was
first sized from the NTAPS 12 netlist (113.67 x 227.34 um); once NTAPS was 14
and the RTL frozen, that outline started at 57.9 % and failed the layout
check, so it was sized again from the frozen netlist (route-10). You
run ``make outline`` to size it again, which rewrites ``flow/outline.mk``. The
flow reads ``DIE_AREA`` and ``CORE_AREA`` from that file, and the layout check
reads the same file.

Outline
-------

The area counts every flip-flop at the size of the SDFH cell that replaces it
after the floorplan, because scan is part of the starting utilization. The four
reset synchronizer flops have an asynchronous reset, stay unscanned and are
counted as they are.

======================================  ==============
quantity                                value
======================================  ==============
netlist cells                           45,828
flip-flops counted as SDFH              11,246
standard-cell area with scan            8,201.6 um2
SRAM area (9 x 16.72 x 42 um)           6,320.2 um2
starting utilization                    54 %
core area needed                        26,892 um2
core margin on every side               1.08 um
die (1:2, west edge the long one)       117.45 x 234.90 um
core                                    115.29 x 232.74 um
utilization of the chosen core          54.12 %
======================================  ==============

The die width solves (w - 2m)(2w - 2m) = A for the core area A and the margin
m, and is then rounded to a multiple of 0.27 um, so that both the width and the
doubled height fall on the row and site grid. The layout check holds the
floorplan to 54 % within 1.0 point, counting cells and SRAMs over the core and
leaving the taps aside. The floorplan of route-10 measured 54.21 %.

SRAM columns
------------

Five SRAMs stand in the outer column, stacked with their east edges 0.02 um
inside the east core edge. They take 210 of the 232.74 um core height, so the
7.6 um left at each end holds short rows. The inner column has four SRAMs with
five equal gaps of 11.44 um, through which rows and the outer column's buses on
M2 to M4 can pass. The columns are 8.01 um apart after snapping to the site
grid.

=================  ===========  ==============================
column             x (um)       instances
=================  ===========  ==============================
outer              95.850       set 0 banks 0 to 2, set 1 banks 0 and 1
inner              71.118       set 1 bank 2, set 2 banks 0 to 2
=================  ===========  ==============================

Every SRAM is placed in R0, so that its pins face west. Rows are cut 1.08 um
clear of each SRAM in x and 0.54 um in y, and a placement blockage of the same
size marks the keep-out for global placement.

Pins and power
--------------

The 191 west pins are spread 1.165 um apart on M4 between 3 um from each
corner. The 22 south pins are 4.486 um apart on M5, with ``clk_rd`` at the
middle of the edge and ``HCLK`` and ``HRESETn`` at its west end.

=====  ===========  =================  ======================================
layer  direction    width, pitch (um)  use
=====  ===========  =================  ======================================
M1     vertical     0.018 rails        follow-pin rails
M2     horizontal   0.018 rails        follow-pin rails
M5     vertical     0.12, 10.8         ties the rails up to M8
M5     vertical     0.12, 2.7          over each SRAM, taps its M4 rails
M8     horizontal   1.6, 21.6          power
M9     vertical     1.6, 21.6          power and the block pins
=====  ===========  =================  ======================================

The via stacks from M5 to M8 use a cut pitch of 0.078 um and those from M8 to
M9 a cut pitch of 0.114 um, which keep the V6 and V8 cuts apart by the kit's
spacing rules. Static IR drop has not been analysed on this grid yet.
