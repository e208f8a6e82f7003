Scan output buffers and timing sign-off
=======================================

Route-7 is route-6 with a buffer on every scan output. It was built from the
floorplan with ``make layout`` (45,524 netlist cells, NTAPS 14) and passed
``signoff run signoff/itic.toml --only slack,electrical,clocks`` in
14 minutes, with every item of the three checks passing::

    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        42 of 42 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 831 s
    figures: period_ns=1 setup_slack_ns=0.028281 hold_slack_ns=0.009423

A second build of the same netlist into another folder, from the floorplan
on, wrote a ``6_final.odb`` that is byte for byte the same.

Sign-off figures
----------------

The slacks come from the parasitics that sign-off extracts, with each corner
timed alone.

=====================  ==========  ==========  ==========
figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup, func            +28.3 ps    +222.4 ps   +276.0 ps
hold, func             +26.2 ps    +15.8 ps    +9.4 ps
setup, shift           +5.659 ns   +5.735 ns   +5.778 ns
hold, shift            +26.2 ps    +15.8 ps    +9.4 ps
clk_rd mean arrival    275.5 ps    203.2 ps    163.2 ps
clk_rd port skew       5.0 ps      4.5 ps      4.9 ps
clk_fab port skew      0.9 ps      0.9 ps      1.0 ps
=====================  ==========  ==========  ==========

The worst setup path at SS runs from ``u_up.u_tracker.unslipped[3]`` to
``u_up.u_tracker.centre[4]``. Clock slew at TT is at most 30.8 ps (limit
60 ps) and the register skew is 13.9 ps. The worst signal slew at SS is
308 ps at the scan enable tree (``rebuffer751/A``), against a limit of
320 ps.

The loops were timed with the same SS parasitics in a session with the slow
corner alone, which gave +26.0 ps for the design against the +28.3 ps of
sign-off.

=======================================  ==========  ==========
worst setup slack at SS                  ``u_up``    ``u_lo``
=======================================  ==========  ==========
offset loop (``offset_q``)               +234.2 ps   +250.9 ps
slip select (``slip_q``)                 +241.4 ps   +272.6 ps
tap accumulator loop (``u_lms.acc``)     +34.5 ps    +39.0 ps
=======================================  ==========  ==========

Layout
------

==================================  =============================
figure                              route-7
==================================  =============================
standard cells (taps, fill aside)   50,172
standard cell area                  8,589.1 um2
utilization, cells and SRAMs        59.4 %
SLVT share                          6.4 %
hold buffers (CTS + global route)   359 + 381
clock tree cells                    621, SRAM branch included
scan enable tree                    603 cells, 10 levels
global route overflow               0
routed wire length                  376,686 um
router markers                      0
==================================  =============================

The SRAM clock pins reach their clock 60 to 70 ps before the register mean
at SS (204.6 to 215.4 ps against 272.9 ps by the flow's own extraction),
against the 50 ps aimed for at the clock tree, because the long wires of the
SRAM branch come out faster once routed than placement estimates them. No
hold buffer drives any of the 675 SRAM inputs.

The run times below are those of the second build, which ran the whole flow
in 3 minutes 35 seconds on eight threads.

=================  ==========
stage              run time
=================  ==========
floorplan          15 s
placement          37 s
clock tree         69 s
global route       17 s
detailed route     13 s
fill and report    15 s
GDS merge          14 s
=================  ==========

Not checked
-----------

The flow's own drop analysis at the final report reads over 30 % of the
supply, from feeds that it picks itself and resistances that the platform
leaves out on M8 and M9, so it does not stand for the sign-off drop. The full
sign-off run on route-7 measured 1.51 % on VDD and 2.42 % on VSS, and failed
drc in the power grid (route-8). Timing into and out of the SRAMs rests on
their typical-only view with a 10 % derate, so those slacks are estimates.
