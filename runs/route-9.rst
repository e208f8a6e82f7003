Power grid for the SRAM current
===============================

Route-8 had cleared the grid's DRC markers by giving M6 and M7 straps of their
own, but the whole sign-off then read a static drop of 5.30 % on VDD and
5.24 % on VSS against the 3 % limit, worst at the top SRAM of the outer
column. Each SRAM draws 2.5 mW, and its M5 taps reached M8 only through the
0.288 um M6 straps every 10.8 um and one 0.544 um M7 strap every 21.6 um, so
at most one M7 strap crossed each SRAM column.

Route-9 widens the M6 straps to 0.576 um (under the 0.64 um width rule) and
halves the M7 pitch to 10.8 um, with the same cut pitches. The same run also
carries the reset synchronizer whose bypass select is built from kit cells
(the crossing check had failed both resets through a consensus term that
synthesis added). It was checked with
``signoff run signoff/itic.toml --only power,ir,crossings,drc``::

    PASS  crossings    9 of 9 items passed, 188 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  drc          3 of 3 items passed, 939 s
    PASS  ir           2 of 2 items passed, 1090 s
    figures: power_mw=60.861

=====================  ===========  ===========
figure                 route-8      route-9
=====================  ===========  ===========
IR drop, worst rail    5.30 %       1.90 %
drc beyond stock       0            0
crossings              fail         pass
power, workload        not read     60.9 mW
setup, flow, SS        +9.9 ps      +21.1 ps
hold, flow, FF         +9.6 ps      +8.7 ps
=====================  ===========  ===========

The drop of 1.90 % (13.3 mV) is an estimate, because 47.9 mW of the power is
the SRAMs' stated 2.5 mW each and the rest comes from a run without cell
delays. Route-9 kept the outline of the NTAPS 12 netlist, which the layout
check then failed at 57.9 % (see route-10).
