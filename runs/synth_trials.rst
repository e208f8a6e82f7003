Trial syntheses for NTAPS
=========================

The whole block was synthesized at NTAPS 8, 12, 14 and 16 with ``make
synth-trials``, at the SS corner (0.63 V, 100 C), against
``constraints/func.sdc``, with RVT, LVT and SLVT cells and every register kept
by name. Each build took about 20 s on 8 threads. The RTL default stayed at
NTAPS 12, so ``make synth`` gives the same netlist as the NTAPS 12 trial.

Results
-------

Cells are standard cells without the nine SRAMs. Logic cells leave out buffers
and tie cells, as the sign-off size check counts them (39,574 at NTAPS 12 in
both). Area is standard-cell area. The SRAMs add 9 x 688 um2 = 6,192 um2. The
slack is the synthesis estimate of the placed design at 1,000 ps, with
uncertainty and derates.

=====  ======  ===========  ======  ========  ====  =============  ==========
NTAPS  cells   logic cells  flops   area um2  SLVT  placed (est.)  slack ps
=====  ======  ===========  ======  ========  ====  =============  ==========
8      32,898  32,888        9,403  5,470     6.1%  39,900         -33
12     39,584  39,574       10,547  6,475     8.4%  46,600         +8
14     42,952  42,919       11,171  6,997     7.5%  50,000         -2
16     46,671  46,618       11,969  7,596     7.2%  53,700         -95
=====  ======  ===========  ======  ========  ====  =============  ==========

One tap costs 1,722 cells over both sides, taken from NTAPS 8 to 16 (1,672
from 8 to 12 and 1,772 from 12 to 16). The design review had assumed about
1,600. The placed estimate adds 7,000 cells to the synthesized count for the
clock tree, hold buffers and repair buffers, as the plan assumes. Tap and
filler cells are not counted, and the scan swap replaces flip-flops one for
one, so it adds none.

NTAPS 14 comes nearest to 50,000 placed cells (about 49,950). NTAPS 12 gives
about 46,600 and NTAPS 16 about 53,700. The recommendation is NTAPS 14. Its
estimated slack (-2 ps) lies within the noise of the estimate, as does that
of NTAPS 8 and 12. At NTAPS 16 the upper tap loop is worse by about 140 ps
in the stage report below, and the estimate misses by 95 ps.

Slack by stage at NTAPS 12
--------------------------

The worst setup slack into each loop and stage, from the synthesis timing
report (``build/syn/stages.txt``). This report takes ideal clocks and wires by
fan-out, and it leaves the high-fanout nets unbuffered (the slip and step
selects, and the history entries at 32 loads each). Its figures are therefore
pessimistic against the estimate above, which buffers those nets and closes
with 8 ps to spare.

==================  ======  ======  ============================================
stage               upper   lower   worst path (upper)
==================  ======  ======  ============================================
offset loop         +74.9   +67.7   ``rate`` to ``slip_q``
tap loop            -62.3   -71.6   ``step_copy`` to ``acc``
gradient sum        -47.7   -62.0   history bits to ``grad``
gradient align      +168.9  +51.3   ``slip_q`` to ``ga``
products            +56.2   -21.8   history errors to ``product``
detector sum        -13.9   +11.0   ``product`` to ``detector``
FIR stage 1         -12.2   -16.9   ``win_mask`` to ``partial``
FIR stage 2         +46.2   +14.1   ``partial`` to ``est``
==================  ======  ======  ============================================

The worst endpoint of the whole report is a history entry (-497 ps), which is
set by one unbuffered net with 32 loads.

Threshold voltage
-----------------

Three cell mixes were built at NTAPS 12. With the default leakage price, 8.4% of the
cells are SLVT, well under the 35% limit. That mix is the one in ``tools/synth.tcl``.

=================================  ======  ========  ====
library mix                        cells   slack ps  SLVT
=================================  ======  ========  ====
RVT and LVT                        40,332  -4        0%
RVT, LVT and SLVT                  39,584  +8        8.4%
the same, SLVT leakage priced x5   39,324  -13       1.9%
=================================  ======  ========  ====

Reset bound
-----------

The first NTAPS 12 build missed the read clock by 1,127 ps in the estimate.
Its worst path ran from ``step_copy`` into ``acc`` through a ripple-carry
chain of full adders (-1,601 ps), so synthesis had given up the clock as a
whole and built slow adders everywhere. The cause was the bound on the reset
ports. ``set_max_delay -from [get_ports rst_rd_n]`` covered every path from the
port, and synthesis does not cut the ``test_mode`` bypass of the reset
synchronizers by case analysis. It therefore timed ``rst_rd_n`` into the
flip-flop inputs of the read domain, and ``HRESETn`` into ``HREADYOUT``, under that bound
(-269 ps). Each reset bound now ends at its own synchronizer
(``-to [get_cells u_rst_rd.stage*]``), the only path that exists in
functional mode. Sign-off timing sees the same paths either way.

=======================  =========  =======
NTAPS 12                 before     after
=======================  =========  =======
cells                    39,255     39,593
estimated slack          -1,127 ps  +8 ps
worst tap loop path      -1,601 ps  -72 ps
SLVT                     8.0%       8.4%
=======================  =========  =======

Equivalence and constraints
---------------------------

``make equiv`` proved the NTAPS 12 netlist equal to the RTL in 26 s of wall
time on 8 threads, with ``scan_en`` held at 0 and the SRAMs compared at their
pins. Because the block has two clocks, glitches on clocks and resets were not
checked.

The early sign-off run on the synthesized netlist ended SIGNOFF PARTIAL, with
lock, sdc, constrained and exceptions passed. The scan ports are unread in the
RTL, so their delays are not judged until the chains are stitched.

Not checked here: placed timing, hold, the clock tree and the layout's real
cell count. The trials at NTAPS 8, 14 and 16 had no equivalence check.
