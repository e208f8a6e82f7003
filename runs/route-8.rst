Power grid straps on M6 and M7
==============================

The first full sign-off run, on route-7, failed its drc check on two rules
that stock blocks never break, both in the power grid::

    fail rule/M6.W.2: 59 of 'Max. vertical width of M6 : 640nm' at (90.18, 113.08) ...
    fail rule/V7.M7.EN.1: 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The deck ran on 56 of the 276 windows of the die, and the flow's own KLayout
deck gave 407 markers of M6.W.2 over the whole die.

Cause and fix
-------------

Every marker lies under an M8 strap, on a pad that the grid generator wrote
into the via stack from the M5 straps straight up to M8. The M6 and M7 pads
of such a stack are as tall as the M8 strap (1.6 um) on layers whose shapes
may be at most 0.64 um across their preferred direction, and the generator
added 54 nm wide DRCFILL shapes of the same height beside them.

``flow/pdn.tcl`` now gives M6 and M7 straps of their own (0.288 um on M6 at
the 10.8 um pitch of the M5 straps, and 0.544 um on M7 at the 21.6 um pitch of
M8), so that each via joins two adjacent layers only, and the SRAM grid's M5
straps now tie up to the M6 straps above them. Route-8 is route-7 rebuilt from
the floorplan with this grid. The flow's deck found no marker of M6.W.2 on it,
and only markers of the rules that stock blocks break too.

Full sign-off
-------------

Route-8 went through the whole ``signoff run signoff/itic.toml`` (32 minutes).
Of its checks, 26 passed, drc among them with no marker beyond the stock
rules, and three failed::

    FAIL  crossings    7 of 9 items passed, 497 s
    FAIL  ir           0 of 2 items passed, 1804 s
            fail drop/VDD: 5.2994 % (at most 3), 37.1 mV at u_nbuf.g_set[0].g_bank[0].u_sram.u_mem (104.21, 198.672)
            fail drop/VSS: 5.235 % (at most 3), 36.6 mV at u_nbuf.g_set[0].g_bank[0].u_sram.u_mem (104.21, 198.288)
    ERROR record       0 of 1 items passed, 0 s

The crossings items concern the resets in the RTL, and record asks for a
``--record`` run. The drop is the layout's own. Each SRAM draws its 2.5 mW
through the M5 straps over it, which route-7 tied straight to the 1.6 um M8
straps above every 21.6 um. Route-8 ties them to the 0.288 um M6 straps every
10.8 um instead, and the current then runs along M6 and through the M6 to M7
vias, so the worst drop, at the top SRAM of the outer column, went from 2.4 %
to 5.3 %.

=============================  ==========  ==========
figure (sign-off)              route-7     route-8
=============================  ==========  ==========
drc markers beyond stock       76          0
static drop, VDD               1.51 %      5.30 %
static drop, VSS               2.42 %      5.24 %
setup, func, SS                +28.3 ps    +19.8 ps
hold, func, FF                 +9.4 ps     +9.1 ps
clock slew at TT               30.8 ps     32.1 ps
clk_rd port skew at SS         5.0 ps      5.9 ps
register clock skew            13.9 ps     18.7 ps
power at TT, workload          60.74 mW    60.79 mW
=============================  ==========  ==========

The loops were not timed again on route-8 with the sign-off parasitics. The
flow's own figures at SS are +216.2 ps (``u_up``) and +227.5 ps (``u_lo``) for
the offset loop and +29.1 ps for the tap accumulator loop on both sides.

What is left
------------

The grid must carry the SRAM current on M6 and M7 with less resistance while
keeping every M6 and M7 shape under 0.64 um across. Straps of 0.608 um on both
layers at the 10.8 um pitch, or M6 and M7 straps of the SRAM grid over each
SRAM, are the next candidates. Neither has been run.
