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
``fakeram_256x64`` SRAMs and about 50,000 placed cells.

The behaviour is specified in :doc:`spec` and the ports and registers in
:doc:`interface`. This page gives you the structure, the floorplan and the
budgets that the RTL and the flow are built to. Every figure on it is an
estimate, because no synthesis or placement has run yet.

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
of its own estimate. When the tracked offset passes half a bit, the side slips
its window by one bit and shifts its taps by one place in the same cycle.

Meanwhile the detector's decisions for the current track are written into the
third SRAM set at 4 bits per cycle. The role table rotates the three sets from
track to track, so the set captured now is read as a neighbour later.

Units
-----

The cell figures are estimates for NTAPS = 12, with about 1,600 cells per tap
over both sides. They predate the step and centring
terms of the tracking loop (st and ct in :doc:`spec`), which add per-tap logic
to ``itic_lms`` and two sums to ``itic_tracker``. The first synthesis replaces
them.

=========================  ===================================================  ===============
unit                       function                                             cells (est.)
=========================  ===================================================  ===============
``itic_ctrl``              sector framing, frame length, role table, read side  800
                           of the run handshake, frame events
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

Each domain has its own reset synchronizer. Every other flip-flop is reset
synchronously from it, because no ASAP7 scan flip-flop has an asynchronous
reset, and the synchronized reset is ORed into every clock-gate enable so that
gated flip-flops are reset too.

These signals cross between the domains:

=================================  ================  =======================================================
crossing                           direction         scheme
=================================  ================  =======================================================
RUN                                fabric to read    two-flop synchronizer
ACTIVE                             read to fabric    two-flop synchronizer, reset value 1
configuration registers            fabric to read    copied by the read domain, qualified by the
                                                     synchronized RUN with no frame open
snapshot request                   fabric to read    toggle, synchronizer and edge detector
snapshot acknowledge               read to fabric    toggle, synchronizer and edge detector
snapshot bank                      read to fabric    held data, read under the synchronized acknowledge
frame start and frame end          read to fabric    one toggle each, counted in EVENTS
read-domain reset                  read to fabric    flag held until the fabric acknowledges it
``rst_rd_n``, ``HRESETn``          into each domain  reset synchronizer
=================================  ================  =======================================================

Every crossing path is constrained with ``set_max_delay -ignore_clock_latency``
of 1.0 ns and ``set_false_path -hold``. The class of each crossing and the
reason it is safe are in :doc:`integration`.

Floorplan
---------

The outline is a 1:2 rectangle with the long edge to the west, where the
equalizer and the detector abut. The core is divided into three bands from
west to east, following the data flow from the pins to the SRAMs.

=================  =======  ====================================================================
band               width    contents
=================  =======  ====================================================================
I/O                ~15 um   port registers, sample delay and ``itic_out`` at mid-height, error
                            input and broadcast, decision pipeline, and in the south-west corner
                            the AHB-Lite slave, registers and crossings next to ``HCLK`` and
                            ``HRESETn``
sides              ~50 um   ``u_up`` in the north half and ``u_lo`` in the south half, mirror
                            images about the mid-line, each from west to east: FIR, LMS array
                            with the tracker and ``slip_q`` at its centre, history, window
SRAMs              ~45 um   nine ``fakeram_256x64`` in two columns, read registers and bank
                            multiplexers in the channel between them
=================  =======  ====================================================================

The SRAM is 16.72 by 42 um, with every pin on its west edge on M4 and M1 to M4
blocked over it. Five SRAMs stand in a column at the east edge and four in a
column inside it, each in R0 or MX so that its pins face west. An 8 um channel
separates the columns, and the outer column's buses cross the inner column on
M5 to M7.

Pins follow the committed order files. The 191 data and AHB-Lite pins are on
the west edge in ``pins/west.txt``, and the 22 clock, reset and scan pins on
the south edge in ``pins/south.txt``, with ``clk_rd`` at the middle and
``HCLK`` and ``HRESETn`` at the west end. West pins are on M4 and south pins
on M5.

Signals and clocks are routed on M1 to M7. M8 and M9 carry only power. The
read-clock tree runs north from ``clk_rd`` along the border of the I/O and
side bands. The SRAM clock pins are driven from their own branch, about 50 ps
ahead of the registers around them, so that hold at the SRAM inputs (50 ps in
the typical view, derated by 10 %) needs few delay cells.

The power grid uses the M1 and M2 follow-pin rails, narrow M5 straps that tie
the rails, and M8 horizontal and M9 vertical straps that carry the current.
Vias are stacked at the cut pitches of the ASAP7 kit. M5 straps over each SRAM
tap its M4 supply rails. The block's power pins are on M9.

Budgets
-------

Timing
~~~~~~

Every register-to-register path on ``clk_rd`` has 1,000 ps at SS. After the
30 ps setup uncertainty and the 5 % late derate, about 924 ps remain for
clock-to-Q, logic and setup time (970 / 1.05). The estimates below use two SS
figures, an SDFH clock-to-QN of about 99 ps in RVT and 73 ps in LVT, and a
full-adder sum of 128 ps and 94 ps. Logic depth is counted in full-adder sums:
one for a carry-save level, 2.5 to 3 for a carry-propagate add of 10 to 24
bits, and half of one for a select, a saturation or a compare. Wire delay is
not counted. On these terms an RVT path has room for about 6.4 full-adder sums
before setup, and an LVT path for about 9.

=============================  =====  ======================================================  =====  =========  =========  ===========
path                           edge   logic                                                   depth  RVT (ps)   LVT (ps)   cells
=============================  =====  ======================================================  =====  =========  =========  ===========
accumulator loop, each tap     x+5    acc, ga and the two step terms in a 4:2 compressor,     6.5    931        684        LVT
                                      20-bit add, saturation, 3:1 slip select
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
accumulator loop as first planned (acc + ga, saturation, select) counted about
4 and fitted RVT. The tracking loop's step term st adds two operands to it, so
it goes to LVT with the offset loop. SLVT is held in reserve for the cones that
placement shows short, and it must stay under 35 % of cells. ``slip_q`` fans
out to every accumulator flip-flop of its side (240 at NTAPS 12, 320 at 16)
and ``step_q`` to the step terms of every tap. Both are placed at the centre
of the tap array and drive balanced buffer trees.

Before the layout goes on, the placed design must show a worst setup slack at
SS of no worse than -50 ps, with scan flip-flops, clock gates, derates and
uncertainty included. Hold is checked at SS and FF with 8 ps of uncertainty.
Port budgets are listed in :doc:`integration`.

Area and outline
~~~~~~~~~~~~~~~~

At about 0.14 um2 per placed cell, 50,000 cells take about 7,200 um2. The nine
SRAMs take 9 x 16.72 x 42 = 6,320 um2. At the starting utilization of 54 %
(cells and macros over core) that needs 13,500 / 0.54 = 25,000 um2 of core.
The outline script sizes a 1:2 die around it with a core margin of 1.08 um,
which gives a die of about 113.4 by 226.8 um and a core of about 111.2 by
224.6 um. The script takes the cell area from the synthesized netlist, with
every flip-flop counted at the size of its scan cell. The outline is fixed at
RTL freeze.

Five SRAMs take 210 um of the 224.6 um core height, which leaves about 14 um
for the gaps between them. The two columns and the channel take
2 x 16.72 + 8 = 41.4 um of the SRAM band.

Pins
~~~~

The west edge carries 191 pins over about 221 um (the die height less 3 um at
each corner), 1.16 um apart, or about 24 M4 tracks at a pitch of 48 nm. The
south edge carries 22 pins about 4.5 um apart, with ``clk_rd`` at the
middle.

Power
~~~~~

Static IR drop must stay within 3 % of 0.63 V, 18.9 mV, on each rail. Every
SRAM instance is counted at 2.5 mW, because any bank of a set can be the
active one, so the SRAMs alone draw 22.5 mW, or about 36 mA. The cell power
comes from the activity of the workload run and has not been measured.

Sizing NTAPS
------------

NTAPS is even and lies between 8 and 16. Throughput does not depend on it, so
it is chosen for size. You synthesize the full design at NTAPS 8 and at 16 and
take the cost of one tap as the difference in cells divided by 8. Add the
layout's buffers (about 7,000 cells until a placement measures them) to get a
placed count for each even NTAPS, and choose the one nearest 50,000 placed
cells. By the estimate above NTAPS 8 gives about 42,900 cells, 12 gives about
49,300 and 16 about 55,700. Both trial syntheses and the choice are recorded in
``runs/``. The outline is then recomputed from the chosen synthesis and the
slip-select trees are sized for it.

Verification
------------

The specification and a cycle-accurate Python model come before the RTL. The
model writes the stimulus and the expected output of every run into
``tests/cases/``, and the testbench compares every output bit in every cycle,
as :doc:`verification` describes. Its runs are workload, gaps, edges, impulse,
runcycle, roles, histmax, rdreset, reconfig, ahb, fabreset and rdreset_sweep.
The workload run reports the throughput and latency figures that the locked
limits hold and gives the activity for power. ``make model-loop`` shows the
tracking loop at the drift limits before the tracker and LMS RTL is frozen.
:doc:`design_review` lists which run covers each fault that the review found.

Sign-off covers the testbench on the RTL and the netlists, equivalence,
clock-domain crossings, timing in both modes at SS and FF, the layout checks
and static IR drop, against the limits in ``signoff/itic.limits.toml``.

Not yet measured
----------------

IR drop has not been analysed, because the power grid, the placement and the
workload's activity do not exist yet. The strap pitch of M5, M8 and M9 is
therefore not yet chosen. It is set from the first static IR run on the placed
design, with every SRAM at 2.5 mW, and then recorded on this page.
