Outline from the frozen RTL
===========================

The first run of CI from a clean checkout failed the layout check::

    FAIL  utilization: floorplan cells 8225.1 um2 and macros 6320.2 um2 over
          core 25109.8 um2 is 57.93 % (taps 114.4 um2 aside), target 54 +/- 1.0 %

The outline had been sized from the NTAPS 12 netlist, and the frozen RTL at
NTAPS 14 has 45,828 cells. ``make outline`` sized it again from that netlist
(``runs/floorplan.rst``), and the layout was rebuilt from the floorplan. The
stages now depend on ``flow/outline.mk`` and ``flow/config.mk``, so a new
outline can no longer leave old stages in place, which had happened once on
this change.

=====================  ====================  ====================
figure                 route-9               route-10
=====================  ====================  ====================
die                    113.67 x 227.34 um    117.45 x 234.90 um
floorplan utilization  57.93 %               54.21 %
setup, flow, SS        +21.1 ps              +18.1 ps
hold, flow, FF         +8.7 ps               +9.1 ps
u_up offset loop       +175.2 ps             +242.8 ps
u_lo offset loop       +337.2 ps             +210.8 ps
u_up tap loop          +36.6 ps              +27.7 ps
u_lo tap loop          +45.6 ps              +41.0 ps
=====================  ====================  ====================

The loop slacks are the flow's own, at SS with its extracted parasitics. The
whole layout from the netlist took 4 minutes 12 seconds on 8 threads.
