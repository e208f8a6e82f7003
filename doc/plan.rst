Banjul-ITIC plan
================

Banjul-ITIC removes inter-track interference from the read signal of an HDD
read channel. It sits between the equalizer and the detector and takes four
8-bit equalized samples in every cycle of the 1.0 GHz read clock (4.0 GS/s).
From each sample it subtracts an estimate of the interference of the upper and
of the lower neighbour track, formed from the neighbours' hard decisions, which
the block captured from the detector when those tracks were read. The SoC has
one read channel, so this block is its whole interference path. It is hardened
flat in ASAP7 and signed off at SS, 0.63 V and 100 C, with nine
``fakeram_256x64`` SRAMs and 14 taps per side, which come to about 50,200
placed cells.

The behaviour is specified in :doc:`spec` and the ports and registers in
:doc:`interface`. This page gives you the structure, the floorplan and the
budgets that the RTL and the flow are built to. A figure that has been
measured names the run in ``runs/`` that measured it. Figures without a run
are estimates and are marked as such. Timing at the SRAM pins rests on the
SRAM's typical-only view with a 10 % derate, so those slacks are estimates
too.

Data flow
---------

Samples are registered at the west edge. For each group, each side (``u_up``
and ``u_lo``) extracts a window of NTAPS+3 neighbour bits from the SRAM set
that holds its track, and its FIR forms four estimates in two stages.
``itic_out`` subtracts both sides' estimates from the delayed samples, rounds
and saturates them, and the canceled group leaves 7 cycles after it entered.

The detector returns its errors ERR_LAG cycles after the canceled group. Each
side pairs them with the history entry of that group, adapts its taps by LMS
and drives its tracking loop from the correlation of the errors with the slope
of its own estimate. The loop moves the taps in steps of 12/1024 bit through a
fourth-order stencil on the taps, and a centring term keeps the tracked offset
in line with the balance of the tap magnitudes. When the offset passes half a
bit, the side slips its window by one bit and shifts its taps by one place in
the same cycle.

Meanwhile the detector's decisions for the current track are written into the
third SRAM set at 4 bits per cycle. The role table rotates the three sets from
track to track, so the set captured now is read as a neighbour later.

Units
-----

The split by unit below is the estimate for NTAPS = 12 that the block was
planned on. No synthesis has reported cells by unit, so it has not been
replaced. It predates the step and centring terms of the tracking loop (st
and ct in :doc:`spec`), which add per-tap logic to ``itic_lms`` and two sums
to ``itic_tracker``.

=========================  ===================================================  ===============
unit                       function                                             cells (est.)
=========================  ===================================================  ===============
``itic_ctrl``              sector framing, frame length, role table, read side  800
                           of the run handshake, frame events, snapshot bank
``itic_nbuf``              nine ``itic_sram`` in three sets of three banks,     3,500
                           capture word assembly, bank select, read pipeline
                           per side
``itic_side`` (x2)         one neighbour side, made of the five units below     17,000 each
``itic_window``            three-word bit buffer, bit pointer, window and mask  1,000
                           of NTAPS+3 bits per group
``itic_fir``               four estimates per group at full precision, two      4,500
                           stages
``itic_lms``               NTAPS 20-bit accumulators, gradient and its          4,500
                           alignment, slip and step shifts
``itic_tracker``           phase detector, offset, frequency and phase loop,    2,500
                           slip and step decisions, centring term, lock
``itic_history``           32-entry ring of windows, masks, slopes, slip        4,500
                           counts and tags, one clock gate per entry
``itic_out``               sample delay, subtraction, round half up, saturate   1,500
``itic_regs``,             AHB-Lite slave and register file                     2,000
``itic_ahb``
``itic_cdc``               run handshake, snapshot handshake, event toggles,    500
                           read-reset flag
layout                     clock tree, hold and repair buffers                  7,000
total                                                                           about 49,300
=========================  ===================================================  ===============

The whole-block counts have since been measured. The table in ``runs/table.csv``
gives the synthesized cells of each netlist and the placed cells of its layout
(standard cells, taps and fill aside).

=================================  =====  ===========  ============  ==========
netlist                            NTAPS  synthesized  placed        run
=================================  =====  ===========  ============  ==========
first full netlist                 12     39,593       42,179        place-2
finished control logic             12     41,693       not recorded  route-4
14 taps, loop changes              14     45,524       50,172        route-7
=================================  =====  ===========  ============  ==========

In route-7 the layout adds 4,648 cells to the netlist, against the 7,000
estimated. Of these, 621 are clock tree cells, 740 are hold buffers and 603
form the scan enable tree (``runs/route-7.rst``).

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``itic_sram``, ``itic_icg``, ``itic_sync`` and ``itic_rst_sync``).

Clocks and resets
-----------------

The block has two asynchronous clocks, ``clk_rd`` at 1.0 GHz for everything
on the sample path and ``clk_fab`` on ``HCLK`` at 250 MHz for the AHB-Lite
slave and the register file. In scan shift both run at 100 MHz with
``scan_en`` and ``test_mode`` at 1. Seven scan chains run on ``clk_rd`` and
one on ``HCLK``. No chain crosses a domain or ends on the first stage of a
synchronizer.

Each domain has its own reset synchronizer. Every other flip-flop with a
reset takes it synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset, and the synchronized reset is ORed into every clock-gate enable so that
gated flip-flops are reset too. The snapshot bank is the exception. It has no
reset, so a completed snapshot stays readable through a read-domain reset.

These signals cross between the domains:

=================================  ================  =======================================================
crossing                           direction         scheme
=================================  ================  =======================================================
RUN                                fabric to read    two-flop synchronizer without reset
ACTIVE                             read to fabric    two-flop synchronizer, reset value 1
configuration registers            fabric to read    copied by the read domain, qualified by the
                                                     synchronized RUN with no frame open
snapshot request                   fabric to read    toggle, synchronizer and edge detector
snapshot acknowledge               read to fabric    toggle, synchronizer, two more HCLK stages
snapshot bank                      read to fabric    held data, read only while SNAP_VALID is 1
frame start, end and read reset    read to fabric    one toggle each, counted in EVENTS or setting RD_RESET
read-reset flag                    read to fabric    flag held until the fabric's acknowledge returns
fabric reset                       fabric to read    synchronized, clears the event toggles, and comes
                                                     back before the fabric counts again
``rst_rd_n``, ``HRESETn``          into each domain  reset synchronizer
``HRESETn`` at the AHB-Lite slave  into fabric       read directly to force HREADYOUT high
=================================  ================  =======================================================

Every crossing path is constrained with ``set_max_delay -ignore_clock_latency``
of 1.0 ns and ``set_false_path -hold``. The class of each crossing and the
reason it is safe are in :doc:`integration`.

Floorplan
---------

The outline is a 1:2 rectangle with the long edge to the west, where the
equalizer and the detector abut. The core is divided into three bands from
west to east, following the data flow from the pins to the SRAMs. The band
widths are planning figures, and placement sets the real boundaries.

=================  =======  ====================================================================
band               width    contents
=================  =======  ====================================================================
I/O                ~15 um   port registers, sample delay and ``itic_out`` at mid-height, error
                            input and broadcast, decision pipeline, and in the south-west corner
                            the AHB-Lite slave, registers and crossings next to ``HCLK`` and
                            ``HRESETn``
sides              ~50 um   ``u_up`` in the north half and ``u_lo`` in the south half, each
                            from west to east: FIR, LMS array with the tracker at its centre,
                            history, window
SRAMs              ~42 um   nine ``fakeram_256x64`` in two columns, read registers and bank
                            multiplexers in the channel between them
=================  =======  ====================================================================

The SRAM is 16.72 by 42 um, with every pin on its west edge on M4 and M1 to M4
blocked over it. Five SRAMs stand in the outer column at the east edge, ten M4
tracks (0.48 um) apart so that the wire into the lowest pin keeps its spacing
from the SRAM below. Four stand in the inner column with five equal gaps of
11.44 um, through which rows and the outer column's buses on M2 to M4 pass.
Every SRAM is placed in R0 with its pins facing west, and every origin is
rounded to the M4 track pitch so that its pins lie on tracks. The columns are
8.01 um apart (``runs/floorplan.rst``, ``runs/route-1.rst`` and
``runs/route-3.rst``).

Pins follow the committed order files. The 191 data and AHB-Lite pins are on
the west edge in ``pins/west.txt``, and the 22 clock, reset and scan pins on
the south edge in ``pins/south.txt``, with ``clk_rd`` at the middle and
``HCLK`` and ``HRESETn`` at the west end. West pins are on M4 and south pins
on M5.

Signals and clocks are routed on M1 to M7. M8 and M9 carry only power. The
SRAM clock pins are driven from their own branch of the read-clock tree, ahead
of the registers around them, so that hold at the SRAM inputs needs few delay
cells. The tree aimed for 50 ps. Routed, the SRAM clock pins are 60 to 70 ps
ahead of the register mean at SS, and no hold buffer drives any of the 675 SRAM
inputs (route-7). Hold at the SRAM inputs rests on the SRAM's typical-only
view, so its margin is an estimate.

The power grid uses the M1 and M2 follow-pin rails, M5 straps that tie the
rails up to M8, and M8 horizontal and M9 vertical straps that carry the
current. The block's power pins are on M9.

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

Budgets
-------

Timing
~~~~~~

Every register-to-register path on ``clk_rd`` has 1,000 ps at SS. After the
30 ps setup uncertainty and the 5 % late derate, about 924 ps remain for
clock-to-Q, logic and setup time (970 / 1.05). The estimates below use two SS
figures, an SDFH clock-to-QN of about 99 ps in RVT and 73 ps in LVT, and a
full-adder sum of 128 ps and 94 ps. Logic depth is counted in full-adder sums.
A carry-save level counts one, a carry-propagate add of 10 to 24 bits 2.5 to
3, and a select, a saturation or a compare half of one. Wire delay is not
counted. On these terms an RVT path has room for about 6.4 full-adder sums
before setup, and an LVT path for about 9.

=============================  =====  ======================================================  =====  =========  =========  ===========
path                           edge   logic                                                   depth  RVT (ps)   LVT (ps)   cells
=============================  =====  ======================================================  =====  =========  =========  ===========
accumulator loop, each tap     x+5    acc, ga and the two stencil differences in a 4:2        6.5    931        684        LVT
                                      compressor, 20-bit add, saturation, 3:1 slip select
offset loop                    x+6    (freq >>> 10) + kp, saturation to 9 bits, offset + r +  7      995        731        LVT
                                      ct in carry-save form, 12-bit add, compare at +-512
gradient sum g                 x+3    sign select, four-input sum, 11-bit add, after a        5      739 +      543 +      RVT
                                      broadcast of about 95 um                                       wire       wire
aligned gradient ga            x+4    select by d, GSHIFT and MU shifts, adapt gate,          4      611        449        RVT
                                      saturation
products prod                  x+3    8 by 17-bit product, Booth select, two 4:2 levels,      6      867        637        LVT
                                      25-bit add
pd sum                         x+4    four products in a 4:2 compressor, 27-bit add           5      739        543        RVT
kp, ki                         x+5    shifts by KP and KI, saturation to 10 bits              2.5    419        308        RVT
=============================  =====  ======================================================  =====  =========  =========  ===========

The two loops must close in one cycle with no multicycle path, so they set the
clock. Without the split, the gradient stage counts about 9 plus the broadcast,
and the offset loop with its shifts inside about the same. Both would miss the
period even in LVT, which is why the pipeline in :doc:`spec` splits them. The
stencil adds two operands to the accumulator loop, so it goes to LVT with the
offset loop. SLVT is held for the cones that placement shows short, and it
must stay under 35 % of cells.

``slip_q`` selects every accumulator bit of its side (280 flip-flops at
NTAPS 14) and ``step_q`` the stencil of every tap. The tracker therefore
keeps one copy of each per tap pair, held one-hot as down and up, so that
each copy drives two taps and no decode stands in the accumulator loop.

Before the layout goes on, the placed design must show a worst setup slack at
SS of no worse than -50 ps, with scan flip-flops, clock gates, derates and
uncertainty included. Hold is checked at SS and FF with 8 ps of uncertainty.
Port budgets are listed in :doc:`integration`. The measured figures are these.

=======================================  ==========  ==========  ==========
figure                                   value       corner      run
=======================================  ==========  ==========  ==========
worst setup slack, placed                +11.7 ps    SS          place-2
worst setup slack, sign-off              +28.3 ps    SS          route-7
worst hold slack, sign-off               +9.4 ps     FF          route-7
``u_up`` offset loop, routed             +234.2 ps   SS          route-7
``u_lo`` offset loop, routed             +250.9 ps   SS          route-7
``u_up`` accumulator loop, routed        +34.5 ps    SS          route-7
``u_lo`` accumulator loop, routed        +39.0 ps    SS          route-7
SLVT share, routed                       6.4 %                   route-7
=======================================  ==========  ==========  ==========

The loop figures come from a session with the slow corner alone on the
sign-off parasitics, which read +26.0 ps for the whole design. The worst
sign-off path runs from ``u_up.u_tracker.unslipped[3]`` to
``u_up.u_tracker.centre[4]``, in the registers that feed the centring term.
The accumulator loop is the tighter of the two loops, although the estimate
put the offset loop deeper.

Area and outline
~~~~~~~~~~~~~~~~

The outline is sized from the netlist of the frozen RTL (45,828 cells at
NTAPS 14, ``runs/floorplan.rst``). Its cells take 8,201.6 um2 with every
flip-flop counted at the size of its SDFH scan cell, and the nine SRAMs take
9 x 16.72 x 42 = 6,320.2 um2. At the starting utilization of 54 % (cells and
macros over core) that needs 14,521.8 / 0.54 = 26,892 um2 of core.

The die width w solves (w - 2m)(2w - 2m) = A for the core area A and the core
margin m = 1.08 um, and is rounded to a multiple of 0.27 um so that the width
and the doubled height fall on the row and site grid. This gives a die of
117.45 by 234.90 um (27,589 um2) and a core of 115.29 by 232.74 um, at
54.12 % utilization; the floorplan of route-10 measures 54.21 %. You rerun
``make outline`` only if the outline must be sized again, because it
rewrites ``flow/outline.mk``. An earlier outline of 113.67 by 227.34 um, sized
from the NTAPS 12 netlist, started the NTAPS 14 netlist at 57.9 %.

Five SRAMs take 210 um of the 232.74 um core height. The four gaps of 0.48 um
between them take 1.92 um of the 22.74 um left. The two columns and the
channel take 2 x 16.72 + 8.01 = 41.45 um of the SRAM band.

Pins
~~~~

The west edge carries 191 pins over 228.90 um (the die height less 3 um at
each corner), about 1.2 um apart, or about 24 M4 tracks at a pitch of 48 nm. The
south edge carries 22 pins 4.486 um apart, with ``clk_rd`` at the middle.

Power
~~~~~

Static IR drop must stay within 3 % of 0.63 V, 18.9 mV, on each rail. Every
SRAM instance is counted at 2.5 mW, because any bank of a set can be the
active one, so the SRAMs alone draw 22.5 mW, or about 36 mA. The cell power
comes from the activity of the workload run. The flow's own drop analysis in
route-7 reads over 30 % of the supply, but it picks its own feeds and leaves
out the M8 and M9 resistances, so it does not stand for the sign-off drop.
The sign-off drop is measured by the full sign-off run. See the README for the
current sign-off state.

Sizing NTAPS
------------

NTAPS is even and lies between 8 and 16. Throughput does not depend on it, so
it is chosen for size. The full design was synthesized at NTAPS 8, 12, 14 and
16 (``runs/synth_trials.rst``). One tap costs 1,722 cells over both sides,
taken from 8 to 16, against the 1,600 estimated. With 7,000 cells added for
the layout, the placed estimates were as follows.

=====  ===========  =============  ================
NTAPS  synthesized  placed (est.)  synthesis slack
=====  ===========  =============  ================
8      32,898       39,900         -33 ps
12     39,584       46,600         +8 ps
14     42,952       50,000         -2 ps
16     46,671       53,700         -95 ps
=====  ===========  =============  ================

NTAPS 14 comes nearest to 50,000 placed cells and was chosen. The final
netlist at 14, with the step and centring terms and the finished control
logic, has 45,524 cells, and its routed layout has 50,172 placed cells
(route-7).

Speed grade
-----------

The 1,100 MHz grade (4.4 GS/s) is release 1.1 bit for bit, laid out again
for a read clock of 909 ps in the outline, pins and pin order of release
1.0, so that its LEF equals 1.0's. No RTL or test changes for it. The
functional constraints of every grade are in ``constraints/func_common.sdc``,
which takes the read period from ``read_period``. The period is set once for
each grade, in the file that the flow and sign-off name: 1,000 ps in
``constraints/func.sdc`` for releases 1.0 and 1.1, and 909 ps in
``constraints/func_1100.sdc`` for the grade. Each of these sources the
common file by its path from the project root, where every tool runs. The
bounds of one read period on ``rst_rd_n`` and on both crossings follow it. The ``HRESETn`` bound
stays at 1,000 ps, because that path lies in the fabric domain. The grade's
layout settings are in ``grade/config.mk`` and its rules in
``grade/grade.mk``. ``make g1100-RULE`` runs any rule of release 1.0 with
the grade's netlist, constraints, settings and folder (``build/g1100``), so
1.0's constraints and results do not change. The 1.0 and 1.1 netlists and
final DEFs were rebuilt with these rules and are byte for byte those of
clean-3.

At 909 ps, (909 - 30) / 1.05 = 837 ps remain for clock-to-Q, logic and setup
on a register-to-register path, against 924 ps at 1.0 GHz. That is 87 ps
(9.4 %) less, or about one full-adder sum in LVT.

What fails at 909 ps
~~~~~~~~~~~~~~~~~~~~

You get these figures with ``make survey-1100``. It loads the routed
release 1.1 (``build/pnr/results/asap7/itic/eco1``) with its extracted
parasitics and ``func_1100.sdc``, first at SS alone for setup and then at FF
alone for hold (``flow/grade_survey.tcl``). Every failing setup end is sorted
by the part of the design it ends in, and by the cause on the worst path into
it:

* clock, if its capture clock arrives earlier than its launch clock by more
  than the miss, with both taken midway between their early and late
  arrivals so that the derate does not count as skew;
* wire, if net delays take over a third of the path, or wires over a third of
  the capacitance that the path's cells drive;
* fan-out, if a net on the path has more than 16 loads;
* logic depth otherwise.

The whole design misses by 74.5 ps, with a TNS of -14,496 ps over 561 ends,
all of them ``clk_rd`` register-to-register paths.

=================  ====  ==========  ========  ======  ==============================
part               ends  worst (ps)  TNS (ps)  arcs    causes (ends)
=================  ====  ==========  ========  ======  ==============================
accumulator loop   377   -64.0       -8,376    21      fan-out 185, depth 154,
                                                       wire 35, clock 3
centring term      44    -74.5       -2,460    23      fan-out 43, depth 1
rate               16    -67.1       -778      27      depth
products           33    -60.8       -991      22      fan-out 23, depth 10
FIR first stage    34    -55.1       -796      20      fan-out 29, wire 4, clock 1
FIR second stage   26    -46.8       -752      24      depth
gradient sum       17    -30.0       -153      19      fan-out 16, clock 1
pd sum             4     -30.0       -78       20      depth 3, clock 1
slip count         2     -22.9       -27       19      depth
phase loop         3     -22.4       -45       22      depth
window             2     -18.8       -29       26      wire
output             3     -6.3        -12       30      clock
=================  ====  ==========  ========  ======  ==============================

``arcs`` is the average count of timing arcs on the worst paths, so a full
adder with both outputs on a path counts twice. The accumulator loop starts
at ``acc`` (241 ends), at the stencil copies ``step_copy`` (91) and at ``ga``
(45). The ``acc`` paths run between taps up to three apart, never from a flop
to itself, so they pay the derate of the unshared tree like any other path.
The centring term is ``u_tracker.centre``, ``difference`` and ``total``, fed
from the taps and from ``unslipped``. The rate is formed from ``freq_q``, and
its path is also the latest one that synthesis names at 909 ps. The phase
loop (``phase`` to ``phase``, which makes ``step_q``) is a one-cycle loop like
the offset and accumulator loops, so it is reported with them. The offset
loop and the slip select have no failing end. The groups that might have
failed but did not are these.

==============================  ==========
group                           worst (ps)
==============================  ==========
from input ports                +36.3
to output ports                 +79.0
from SRAM outputs (estimate)    +267.8
into SRAM inputs (estimate)     +318.0
``clk_rd`` to ``clk_fab``       +82.0
``clk_fab`` to ``clk_fab``      +327.0
``clk_fab`` to ``clk_rd``       +553.6
hold at FF                      +9.0
==============================  ==========

The SRAM figures rest on the SRAM's typical-only view with its 10 % derate.
At FF two hold ends lie under the flow's 10 ps margin and none fails.

Net delays add up to under 10 ps on 493 of the 561 paths, and to 19.4 ps at
most. Wires are 25 % of the capacitance that the failing paths drive, and
over a third on 41 of them, which the table counts as wire. Skew takes at
most 7.0 ps from any path. The unshared part of the tree costs 7 to 27 ps on
the worst path of each part through the derate (launch late arrival against
capture early arrival with the common part given back), 20.4 ps on the worst
accumulator path. The depth class is made of ripple chains of ``FAx1`` cells
at 22 to 77 ps an arc, mostly in RVT and LVT, behind ``SDFH`` clock-to-QN of
68 to 118 ps. The fan-out class is led by the tap bits of ``acc`` (151 ends,
17 to 27 loads), then the stencil copies (68 ends, up to 64 loads),
``bc_error`` (23), ``unslipped`` (16, up to 27 loads), ``win_mask`` and
``win_bit`` (29, 18 to 36 loads) and ``bc_mask`` and ``bc_bit`` (16).

How each class closes
~~~~~~~~~~~~~~~~~~~~~

Synthesis at 909 ps
   The grade is synthesized from the release 1.1 sources with 1.0's script
   and ``func_1100.sdc``, so the adders are built again for 909 ps, not sized
   up from 1,000. At 1.0's effort the netlist has 46,875 cells, 12.3 % SLVT
   and an estimate of -38 ps. Synthesis suggests a higher effort for this
   miss (FLOW-044), and at high effort it has 45,057 cells, 8.3 % SLVT and
   an estimate of -59 ps, with better stage estimates on both accumulator
   loops (-55 and -49 ps against -85 and -85) and the products, and worse
   ones on the gradient sum. The estimates disagree with each other, so both
   netlists are placed and the better placed layout is taken on. The effort
   is a grade setting (``GRADE_SYNTH_EFFORT``), which leaves 1.0's synthesis
   as it is. This is the first move against the depth class.

Vt within the SLVT share
   Repair after placement and after the tree may swap any cell to LVT or
   SLVT, on every failing part and not only on the loops. SLVT must stay
   under 35 % of cells. The grade aims at 25 % or less at placement, so that
   the tree, hold repair and the final ECO keep room. ``make slvt-1100``
   checks the placed layout at 25 % and the final one at 35 %.

Sizing and buffering
   Repair after placement and after the tree (1.0's ``repair_timing_helper``
   in ``flow/cts_repair.tcl``) sizes the chains and buffers or clones the
   drivers of the fan-out class, the tap bits first. The stencil and slip
   copies stay as the RTL has them, one per tap pair. Layout makes no
   register copies, because each copy would need its own proof against the
   RTL.

Loop cones around their flops
   Timing-driven placement keeps each side's accumulators, stencil copies
   and ``ga`` together. The survey counts wire on 41 ends only, so no region
   is planned. One is added only if the grade's own placed layout shows a
   loop's cone spread so that wires take over a third of its load on most of
   its failing ends.

Tracker paths
   The centring term, the rate and the phase loop take the same synthesis,
   Vt and sizing moves. None of them can take a pipeline register without an
   RTL change, and the latency limits leave no room for one.

SRAM side, ports and the crossings
   These paths keep more than 36 ps at 909 ps on the 1.1 layout. The SRAM
   clocks keep 1.0's target of 50 ps ahead of the register mean (60 to 70 ps
   measured in 1.0). The input budgets stay 400 and 500 ps in ns, so the
   input paths lose the whole 91 ps of the period and are watched at each
   stage.

Hold at FF
   The faster cells shorten the min paths. The flow keeps its 10 ps hold
   margin at FF, and each record gives the FF hold slack, the count of hold
   buffers and the setup that hold repair cost.

Clock tree
   The tree is built as in 1.0 (``BUFx4`` to ``BUFx12`` in LVT, wires priced
   on M5, skew bound 40 ps). Its insertion delay of about 280 ps sets the 7
   to 27 ps derate cost above. A shallower tree is an attempt of its own,
   judged after the tree stage, where that cost first shows.

Scan, the scan_en tree and shift
   The flops are swapped to scan flops after the floorplan and stitched into
   eight chains by place after global placement, and the ``scan_en`` tree is
   built ahead of repair, by 1.0's scripts in the grade's folder. Shift mode
   is signed off with the unchanged ``shift.sdc`` at 100 MHz, and
   ``make g1100-scan-shift`` shifts through every chain of the routed
   netlist.

Macros and power grid
   No report calls for a change. The SRAMs keep 1.0's places and the grid
   stays as it is. The static drop was 1.16 % at 1.0 GHz (route-12). Scaled
   by the clock alone it would be about 1.3 % against the 3 % limit, but the
   larger LVT and SLVT share adds leakage at 100 C and the repair adds
   buffers, so the figure is left to sign-off.

Sign-off and loop report
   The grade is signed off by ``signoff/itic_1100.toml``, which includes
   the grade's locked limits and keeps 1.0's ports, pins, pin order and
   outline under ``[frozen]``. The flow's final report gives the offset
   loop, the slip select, the phase loop and the accumulator loop of each
   side at SS, and ``make loops-1100`` fails if any is negative.

Gates and attempts
~~~~~~~~~~~~~~~~~~

You judge each layout at placement, after the tree and at global route
before routing it in detail. The gates come from the record of 1.0 and
from the survey. Route-7 went from +11.7 ps placed (place-2) to +18.1 ps
after the tree and +17.5 ps at the end of the flow, and the ECO trial
(``runs/eco-1.rst``) gained +12.7 ps. The tree costs 7 to 27 ps of derate
that placement, with ideal clocks, does not see.

=============  =============  ==========  =====================================
stage          worst setup    TNS         other
=============  =============  ==========  =====================================
placement      -30 ps         -3,000 ps   SLVT at most 25 %, utilization under
                                          65 %
tree           -15 ps         -300 ps     hold at FF met with the 10 ps margin
global route   -10 ps         -100 ps     no overflow, at most 50 failing ends
=============  =============  ==========  =====================================

The last misses are mended by a scripted ECO stage on the routed database.
Hold is checked at SS and FF with 8 ps of uncertainty.

If a gate is missed, the next attempt takes on the cause that the layout
shows, by class and TNS: Vt and sizing over every failing part within the
SLVT share, a shallower clock tree judged after the tree stage, and repair
aimed at the fan-out nets named above. A region for a loop's cone is not an
attempt of its own but a condition that the placed layout must show. Each
attempt has a run record in ``runs/``. If 909 ps is still missed after three
such attempts, the best figure stands in the pending list with its cause,
the README gives the shortest period that the best routed layout closes at,
and the hand-off is written from it. If a part cannot close without an RTL
change, the record describes the change that would close it and its cost in
latency against the specification, and the change is not made.


Verification
------------

The specification and a cycle-accurate Python model come before the RTL. The
model writes the stimulus and the expected output of every run into
``tests/cases/``, and the testbench compares every output bit in every cycle,
as :doc:`verification` describes. ``make model-loop`` shows the tracking loop
at the drift limits, and :doc:`design_review` lists which run covers each
fault that the review found.

The results below come from the release run clean-6 of ``signoff run
signoff/itic.toml`` (commit 0dd142e), on the testbench of release 1.2, in
which HCLK drifts against clk_rd and the edges run plays the clip case.

======================================  ==========================================
figure                                  result
======================================  ==========================================
testbench runs (workload, gaps, edges,  12 of 12 pass, bit-exact
impulse, runcycle, roles, histmax,
rdreset, reconfig, ahb, fabreset,
handshake)
samples per cycle                       4.000
sample in to sample out                 7 cycles (limit 8)
error in to taps in use                 5 cycles (limit 6)
line coverage                           98.8 % (at least 90 %)
branch coverage                         97.8 % (at least 90 %)
mutants, whole design                   30 of 30 caught
mutants, control                        20 of 20 caught
======================================  ==========================================

The control mutant that holds the window's prefetch flag at 1 survived until
the recopy part of the handshake run was added (W3 in :doc:`design_review`).

Sign-off covers the testbench on the RTL and the netlists, equivalence,
clock-domain crossings, timing in both modes at SS and FF, the layout checks
and static IR drop, against the limits in ``signoff/itic.limits.toml``. See
the README for the current sign-off state.
