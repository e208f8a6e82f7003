First placement
===============

The first full netlist (39,593 cells, 10,547 registers, 67 clock gates, nine
SRAMs) was taken through the floorplan, the scan swap, global placement, scan
stitching, repair and detailed placement with ``make place``, on eight
threads. The sizes it was built on are derived in :doc:`floorplan`.

Cause and fix
-------------

The first run (place-1) placed cleanly, but its own check failed on eight
unconstrained endpoints, one for each chain::

    Warning: There are 8 unconstrained endpoints.
      u_cdc.end_delay[0]$_DFF_P_/SI
      u_nbuf.bank_wdata[8]$_DFFE_PP_/SI
      u_up.u_lms.acc[10][2]$_SDFF_PP0_/SI

These are the SI pins of the first flop of each chain. The functional
constraints of that time bounded ``scan_in`` with ``set_max_delay`` alone, and
a port without an input delay launches no timed path. The constraints now give
every ``scan_in`` an input delay on the clock of its chain, and the second run
(place-2) passes every check of ``make place``.

Two faults of the flow scripts were found before the first netlist arrived and
are fixed in them. The SDFH cell has two more pins than DFFHQN, so the swap
rebuilds each flop under its own name instead of changing its master. A
keep-out wider than the row cut covered the row-end taps, which detailed
placement refuses, so the keep-outs now match the row cuts.

Results
-------

All figures are at the slow corner in the functional mode, with scan flops,
clock gates, derates and uncertainty in, ideal clocks and placement
parasitics.

===========================================  ==========  ==========
figure                                       place-1     place-2
===========================================  ==========  ==========
worst setup slack                            +14.6 ps    +11.7 ps
total negative slack                         0           0
worst hold slack (ideal clocks)              not taken   -2.5 ps
``u_up`` offset loop (``offset_q``)          +242.0 ps   +129.5 ps
``u_up`` slip select (``slip_q``)            +197.7 ps   +111.9 ps
``u_up`` accumulator loop (``u_lms.acc``)    +36.9 ps    +36.6 ps
``u_lo`` offset loop                         +115.7 ps   +115.5 ps
``u_lo`` slip select                         +110.4 ps   +110.7 ps
``u_lo`` accumulator loop                    +70.8 ps    +69.4 ps
global placement overflow                    0.0998      0.0998
placed standard cells                        42,179      42,179
placed cell area                             7,465.4 um2 7,465.5 um2
utilization, placed (taps aside)             54.9 %      54.9 %
SLVT share                                   5.2 %       5.2 %
``make place`` checks                        fail        pass
===========================================  ==========  ==========

The worst setup path runs into ``u_lo.u_tracker.centre[7]``. The goal for the
placed design is a worst setup slack no worse than -50 ps, so both runs meet
it. The accumulator loop figure of place-1 in the run log read 912.7 ps,
because the report took the first path group returned. The report script now
takes the worst over all groups, and the table gives the corrected figure.

Scan
----

The 10,543 scanned flops form eight chains. Chains 0 to 6 cut the read domain
into strips from west to east (1,477 or 1,478 flops each), and chain 7 holds
the 201 flops of the fabric domain. No chain ends on a synchronizer's first
stage. The buffer tree on ``scan_en`` is only what repair has built for slew
and fanout (544 buffers for 10,610 enable pins in place-2), and the shift mode
has not yet been timed on it.

Checks
------

A second run of place-2 into another folder wrote a placed DEF that is byte
for byte the same. ``make check-layout`` passes on place-2, and
``make check-layout-bad``, which moves ``HWRITE`` off the west edge in a copy,
sees the layout check fail on the west side and the west order. With a
constraint on a port that does not exist added to a copy of the constraints,
the place check failed with ``1 constraint queries match nothing``.

The early sign-off run on the placed DEF passed lock, placement (taps),
constrained and exceptions, and failed sdc::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no
      [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

The same holds for the scan outputs and for the shift mode. The scan ports have
no budget in the sign-off configuration yet, so the verdict was SIGNOFF FAIL.

What was not checked
--------------------

Clock trees, routing, hold repair, IR drop and the shift mode were not run.
Timing rests on the SRAM's typical-only view with a 10 % derate, so the slack
figures are estimates.
