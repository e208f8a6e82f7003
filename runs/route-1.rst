First clock tree and global route
=================================

The place-2 database (39,593 netlist cells) was taken through the clock tree
and into global routing with ``make grt``. The clock tree and its repair
passed: worst setup slack +26.4 ps and worst hold slack +10.0 ps (the hold
margin) at SS with placement parasitics, with 1,304 hold buffers.

Cause and fix
-------------

Global routing stopped before it routed anything, because the router found no
access point on three of the nine SRAMs::

    [ERROR DRT-0073] No access point for u_nbuf.g_set\[2\].g_bank\[0\].u_sram.u_mem/rd_out[0]
    (fakeram_256x64). 417 pins have none (... N: 3 ...). 417 pins of blocks
    lie on no track of their layer

The SRAM pins are on M4, whose tracks have a pitch of 0.048 um and an offset of
0.012 um, and every pin centre lies 0.012 um above a multiple of 0.048 um in
the macro. The pins are on tracks only when the macro origin is a multiple of
0.048 um. The outer column started at 8.640 um and stacks in steps of 42 um, so
it was on the grid by chance. The inner column was snapped to the 0.27 um row
pitch, which left three of its four SRAMs off the grid (119.340, 65.880 and
12.420 um).

``flow/macros.tcl`` now rounds every SRAM origin to the M4 track pitch. The
inner column moved by at most 0.036 um and its gaps stay at 11.44 um.

==========================  ==================  ==================
figure                      route-1             route-2
==========================  ==================  ==================
inner SRAM y (um)           172.800 119.340     172.800 119.376
                            65.880 12.420       65.952 12.528
SRAM pins without access    417                 0
global route overflow       not reached         0 (two extra rounds)
worst setup slack at GRT    not reached         +9.4 ps
hold buffers (CTS + GRT)    1,304               2,643
==========================  ==================  ==================

Route-2 ran on the same netlist with the new macro positions, through global
routing only, because the netlist was replaced before detailed routing.
