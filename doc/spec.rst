Banjul-ITIC specification
=========================

Banjul-ITIC cancels inter-track interference in the read channel. It sits
between the equalizer and the detector, takes four 8-bit samples per read-clock
cycle, estimates the interference of the upper and the lower neighbour track
from hard decisions that were captured when those tracks were read, and passes
the samples with both estimates subtracted to the detector. This page is the
specification that the reference model (``model/``), the RTL (``rtl/``) and the
testbench (``tb/``) are written from. What is seen at the ports and registers
is detailed in :doc:`interface`.

Terms
-----

========================  ==========================================================
term                      meaning
========================  ==========================================================
group                     the four samples that arrive in one read-clock cycle with
                          ``smp_in_valid`` high; lane 0 (bits [7:0]) is the earliest
frame                     one sector: ``FRAME_LEN`` groups, started by a group that
                          carries ``smp_in_sync``
side                      one neighbour track, upper (``u_up``) or lower (``u_lo``)
set                       three SRAM banks that hold one captured frame
edge *t*                  the rising edge of ``clk_rd`` that ends cycle *t*-1 and begins
                          cycle *t*; a value "at edge *t*" is loaded into its register
                          by that edge and is seen during cycle *t*
NTAPS                     number of FIR taps per side (parameter, even, 8 to 16)
========================  ==========================================================

Clocks and resets
-----------------

=========  ==========  ==========  =====================================================
clock      port        period      use
=========  ==========  ==========  =====================================================
clk_rd     clk_rd      1.0 ns      samples, errors, decisions, all signal processing
clk_fab    HCLK        4.0 ns      AHB-Lite slave and the register file
=========  ==========  ==========  =====================================================

The two clocks are asynchronous. ``rst_rd_n`` resets the read domain and
``HRESETn`` the fabric domain, both active low. Each domain has its own reset
synchronizer (``itic_rst_sync``): assertion is asynchronous, release comes after
two edges of that domain's clock, and ``test_mode`` bypasses it. Every other
flip-flop uses the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. The synchronized reset is also ORed into
every clock-gate enable, so that flip-flops behind a closed gate are reset too.

Number formats
--------------

================  ========  =====================================================
quantity          width     format
================  ========  =====================================================
sample, error     8         two's complement, LSB = 1 sample unit
decision bit b    1         +1 for b = 1, -1 for b = 0; 0 outside the frame
tap               10        two's complement, 3 fractional bits below the sample
                            LSB (value / 8 sample units); the top 10 bits of its
                            accumulator
tap accumulator   20        two's complement, saturating at -2^19 and 2^19-1
estimate          16        sum of NTAPS terms, each +tap, -tap or 0, exact
gradient g        11        sum of four terms e x (+1, -1 or 0), exact
offset            12        two's complement, 10 fractional bits (unit 1/1024 bit)
frequency         24        two's complement, 20 fractional bits, saturating
phase             6         two's complement, unit 1/1024 bit
================  ========  =====================================================

Saturation of a value to *n* bits clamps it to [-2^(n-1), 2^(n-1)-1]; it is
written ``sat_n``. ``>>>`` is an arithmetic right shift, which truncates toward
minus infinity.

Data flow
---------

For sample *i* (0 to 3) of group *n* of the frame, each side forms the estimate

  est[i] = sum over j = 0 .. NTAPS-1 of tap[j] x A[i + j]

where A[0 .. NTAPS+2] is the side's window of aligned neighbour bits for that
group, each +1, -1 or 0. The window starts at bit position ``w`` of the
neighbour frame, so A[p] is decision bit ``w + p`` mapped to +1 or -1, or 0
when ``w + p`` lies outside [0, 4 x L_cap - 1]. L_cap is the length in groups
with which the read set was captured. When a side is disabled for the frame
every A[p] is 0, so est is 0.

The canceled sample is

  diff[i] = 8 x s[i] - est_up[i] - est_lo[i]        (exact, 18 bits)

  y[i] = sat_8((diff[i] + 4) >>> 3)                  (round half up)

and ``smp_out_data[8i+7:8i] = y[i]``.

Window pointer and slips
------------------------

Each side keeps a window base ``w`` (signed, in bits) and a one-cycle slip
pulse ``slip_q`` of -1, 0 or +1. For the first group of a frame ``w`` is
-NTAPS/2, so the centre tap j = NTAPS/2 meets the neighbour bit that lies under
the sample. The base used by the group whose window is extracted at edge *k* is

  base_k = w_(k-1) + slip_q_(k-1)

and the stored base moves at every edge, whether a group entered or not:

  w_k = w_(k-1) + 4 x v_(k-1) + slip_q_(k-1)

where v is 1 when an in-frame group was in the input register during cycle k-1.
A slip that falls into a valid gap therefore moves the pointer by the slip
alone, and the accumulators take the same slip in the same cycle.

A slip of +1 advances the window by one extra bit and moves every accumulator
down one place, acc[j] <- acc[j+1] (acc[NTAPS-1] <- 0). A slip of -1 moves them
up, acc[j] <- acc[j-1] (acc[0] <- 0). The estimate is unchanged by the pair.
Both happen at the same edge, so the first group extracted with the new base is
the first to meet the shifted taps.

Each side counts its slips modulo 8 in ``S``: S_k = S_(k-1) + slip_q_(k-1).
Every group carries the count of the taps that it meets,
``sc = S_(k-1) + slip_q_(k-1)`` at its extraction edge *k*, and the history
keeps it for the gradient.

Pipeline
--------

Cycles count from the cycle in which a group is at the input ports (cycle 0).

=====  =========================================================================
edge   sample path
=====  =========================================================================
1      input register (samples, valid, sync)
2      window register: both sides' windows, masks and enables; sample delay
3      FIR stage 1: each term selected (+tap, -tap, 0) from the taps as they
       were during cycle 2, and partly summed
4      FIR stage 2: est[0..3] per side complete
5      transport to the output stage; history entry written (below)
6      subtraction: diff[i]
7      round and saturate into the output register; ``smp_out_valid`` high
=====  =========================================================================

Sample in to canceled sample out is 7 cycles (limit 8). Registers on the sample
path load only when their valid bit is set; the valid bit itself moves every
cycle, so latency does not depend on gaps.

Slopes. For each side, slope[i] = est[i] - est[i-1], where est[-1] is est[3] of
the previous valid group of the same frame on that side (0 for the first group
of a frame).

History. Each side has a ring of 32 entries, one written at every edge whether
or not a group is present. The entry written at edge 5 of a group holds its
window A (as a bit and a mask per place), its four slopes, its slip count sc and
a tag that is set only for a valid in-frame group on an enabled side.

Error path. The detector returns the error of a canceled group ``ERR_LAG``
cycles after that group is at ``smp_out`` (0 to 24). An error at the ports in
cycle x pairs with the history entry of the group that was at ``smp_out`` in
cycle x - ERR_LAG. The pair adapts only when ``err_in_valid`` is 1 in cycle x
and the entry's tag is set; such a pair is called adapting.

=====  ===================================================================  =========================================
edge   LMS (per side)                                                       tracker (per side)
=====  ===================================================================  =========================================
x+1    error input register                                                 (same register)
x+2    broadcast register: e[0..3] and the paired history entry             (same register)
x+3    g[j] = sum over i of e[i] x A[i+j], j = 0 .. NTAPS-1                 prod[i] = e[i] x slope[i]
x+4    ga[j], the aligned and scaled gradient (below)                       pd = sum of prod[i]
x+5    accumulators take ga                                                 kp = sat_10(pd >>> KP), ki = pd >>> KI
x+6    (accumulators take the slip of this edge's loop at edge x+7)         offset loop, slip_q, step_q
=====  ===================================================================  =========================================

A new error changes the accumulators at edge x+5, and FIR stage 1 uses them at
edge x+6: error in to taps in use is 5 cycles (limit 6). From the accumulator
edge to the output register is 5 cycles more, so the first changed output
appears in cycle x+10. The testbench measures
``err_latency_cycles = (first changed output cycle) - x - 5``.

Aligned gradient. ga is registered at edge t from values of cycle t-1:

  d = (S_(t-1) + slip_q_(t-1) - sc) mod 8, taken as signed in [-4, 3]

  ga[j] = sat_20((g[j + d] << GSHIFT) >>> MU) when 0 <= j + d < NTAPS and the pair adapts, else 0

When ``|d| > 2`` the whole gradient is dropped (ga = 0). GSHIFT is the fixed entry
point of the gradient into the accumulator, 4, so that the taps follow a drift
of 0.004 bit per group (see the tracking loop). MU is a register field.

Accumulator loop. At every edge t+1, for j = 0 .. NTAPS-1:

  n[j] = sat_20(acc[j] + ga[j] + st[j])

  acc'[j] = n[j + slip_q]   (0 outside 0 .. NTAPS-1)

where st[j] is the fractional shift of the taps set by ``step_q`` (below):

  st[j] = step_q x (((tap[j-1] - tap[j+1]) << 3) - (tap[j-2] - tap[j+2]))

with tap[j] = acc[j] >>> 10, and tap[j] = 0 for j < 0 and j >= NTAPS. All of
acc, ga, st, slip_q and step_q are the values during cycle t. The select comes
after the adders, so a gradient moves with its tap.

Tracking loop
-------------

The tracker keeps the neighbour's interference response centred in the tap
span while the neighbour drifts by up to 0.1 % against the current track.
Position is measured in the tap index j: a later neighbour bit has a higher j.

A slip and its tap shift leave the estimate unchanged, so the phase detector
never sees a slip, and a second-order loop that only integrated the detector
output would be open. The loop is closed as follows.

* The phase detector pd (above) is positive when the true response lies at a
  higher j than the taps.
* The loop output ``r`` is a rate in 1/1024 bit per group. It is applied to the
  taps as a fractional shift: a phase register accumulates r and, each time it
  passes 12/1024 bit, ``step_q`` moves the taps by 12/1024 bit through the
  derivative term st[j]. st is the fourth-order central difference of the taps
  scaled to that step. With r equal to the drift, LMS no longer lags and pd
  falls to 0.
* The offset counts the shift that the taps have taken, and a centring term
  ``ct`` pulls it toward the position that the taps' own shape shows, so that
  movement made by LMS on its own is counted too. A slip at +-0.5 bit
  recentres the response.

The centring term compares the balance of the tap magnitudes with the offset:

  E = sum over j < NTAPS/2 of abs(tap[j]),  L = sum over j >= NTAPS/2 of abs(tap[j])

  D = L - E,  S = L + E,  u = offset + 1024 x slip_q

  ct = sat_9(((D << 10) + (D << 7) - S x u) >>> (KC + 8))

D/S is close to the response's offset from the span centre in bits for a pulse
about two bits wide, and the factor 9/8 on D corrects the remaining
shortfall. D, S and u are registered at edge c+1 from the values of cycle c,
and ct at edge c+2 from those registers, so ct used at edge t comes from cycle
t-3. u undoes a slip that the offset has taken but the taps have not yet
taken, so that ct never sees half a slip. The term is zero when the offset
agrees with the taps, whatever the position.

At the loop edge (x+6 of an adapting pair), with all right-hand values from
cycle x+5:

  r = sat_9((freq >>> 10) + kp)

  freq' = sat_24(freq + ki)

  p = phase + r; step = +1 if p >= 12, -1 if p <= -12, else 0

  phase' = sat_6(p - 12 x step)

  o = offset + r + ct; slip = +1 if o >= 512, -1 if o < -512, else 0

  offset' = o - 1024 x slip

  slip_q' = slip,  step_q' = step

At an edge that is not the loop edge of an adapting pair, freq, phase and
offset hold, and slip_q' = step_q' = 0. The offset loop (offset, its adder,
compare and slip_q) and each accumulator with its slip select close in one
cycle; neither has a multicycle path.

At the extraction edge of a frame's first group, offset, freq, phase and the
frame slip count are cleared on both sides, and est[-1] is 0. Taps persist
across frames. They are cleared by a read-domain reset and by ``TAP_CLEAR``
(see :doc:`interface`).

Lock. A side is locked when its last 256 adapting pairs all had abs(kp) <=
``LOCK_THR``; the count restarts at 0 on a pair above it and at frame start.

Gains. The register fields MU, KP, KI and KC set the loop. The values that the
model shows to work are given in `Loop figures`_.

Loop figures
------------

The reset gains come from the reference model. ``make model-loop`` runs the
study below with NTAPS = 14 and ERR_LAG = 12, prints the table, and fails when
a figure misses its bound.

=========  =====  ===========================================================
field      reset  effect
=========  =====  ===========================================================
MU         0      LMS time constant of 128 groups
KP         8      proportional gain, about 0.02 per group on the phase error
KI         6      frequency gain, which settles the loop in a few hundred groups
KC         4      centring time constant of about 15 groups
LOCK_THR   16     about five times the spread of kp in steady tracking
=========  =====  ===========================================================

The GAINS register therefore resets to 0x04060800.

The test signal is made of random current-track bits through the target
1 + 2D + D^2 at 20 sample units per level (+-80). Each neighbour adds its
crosstalk, a Gaussian pulse of 0.85 bit standard deviation (about two bits wide
at half height) with a peak of 16 sample units, centred half a bit after its
neighbour bit and evaluated at the drifting bit positions. Gaussian noise is
added where stated, and the samples are rounded and saturated to 8 bits. The
detector returns the true bits as decisions and sat_8(y - y_ideal) as errors,
y_ideal being the noiseless target response. Every frame is 40,960 bits long,
both sides read their own neighbour, and neighbour bits past the captured frame
are random. The taps persist from frame to frame, and the first frame starts
from cleared taps.

==================================  ======  ======  ======  =======  ======  =======
frame                               net up  net lo  ITI in  ITI out  centre  bound
==================================  ======  ======  ======  =======  ======  =======
up +0.1 %, lo -0.1 %, no noise      +41     -41     765.9   6.89     0.45    41 +- 2
up -0.1 %, lo +0.1 %, no noise      -41     +41     752.8   6.68     0.45    41 +- 2
0 %, noise 2                        0       0       760.1   2.04     0.07    0
drift reversing mid-frame, noise 2  0       0       774.4   7.51     0.46    0.5 bit
==================================  ======  ======  ======  =======  ======  =======

ITI in and ITI out are the interference powers in sample units squared before
and after the block, over each frame after its first 1,024 groups, with the
noise taken out. Cancellation is 20.5 dB under drift and 25.7 dB at 0 %. The
reversing frame drifts at +0.1 % on the upper side and -0.1 % on the lower
side for its first half and the other way for its second.

Centre is the largest offset from the span centre, (NTAPS-1)/2, of the point
that splits the tap magnitudes in halves, averaged over 64 groups, after the
first 1,024 groups of the frame. Taken at every group, that point reaches 0.51
to 0.57 bit, and the magnitude-weighted centroid reaches 0.56 to 0.61 bit, in
the groups just before a slip. A slip moves the response by one whole bit, so
the centre sweeps one bit between slips and cannot stay strictly inside +-0.5 bit.

No slip falls at 0 %. Under drift a side takes 41 to 45 slips in a frame for
its net 41, and 42 to 46 in the reversing frame; the extra slips come in pairs
that undo each other. The errors of the last dozen groups of a frame carry
crosstalk from neighbour bits past the captured frame, which no side can
cancel, so LOCK read after a frame at full drift can be 0 on one side.

Neighbour buffer and frames
---------------------------

The nine SRAMs form three sets of three banks. Set s holds one frame of up to
40,960 decisions in 640 words of 64 bits: bank 0 holds words 0 to 255, bank 1
words 256 to 511, bank 2 words 512 to 639. Decision bit *b* of a frame lies in
word b / 64, bit b mod 64.

Roles. A role table of ``ROLE_LEN`` entries (1 to 4) gives, for each frame,
the set read by the upper side, the set read by the lower side and the set that
captures, each with an enable. The entry in use is the role index. A frame's
upper (lower) side is enabled when its role enable is set and its set holds a
completed capture; an enabled role on a set without one disables the side for
that frame and sets ``UP_STALE`` (``LO_STALE``).

Frame start. The read domain arms in the cycle after the configuration copy,
or in the cycle in which the previous frame ends: it takes the role entry,
decides which sides are enabled and fetches the first two words of each
enabled read set. A valid group with ``smp_in_sync`` starts a frame when it is
in the input register in cycle F+4 or later, F being the first cycle with
ACTIVE = 0 after the previous frame or the first cycle after the copy. A sync
that comes earlier, or while a frame is active, is ignored and sets
``SYNC_MISSED``. SYNC_MISSED clears, and UP_STALE and LO_STALE are decided, at
each frame start. The capture set's complete flag clears at frame start.

Capture. Decision groups reach ``dec_in`` ``DEC_LAG`` cycles (0 to 255) after
the matching canceled group is at ``smp_out``. Capture takes the first valid
decision group in or after cycle t0 + DEC_LAG, t0 being the cycle in which the
frame's first canceled group is at ``smp_out``, as decision group 0, and then
each valid decision group in order until FRAME_LEN have been taken.
``dec_in_data[i]`` of decision group k is decision bit 4k + i. Sixteen groups
fill one word, and the last word of a frame is written with its unused bits 0.
When the last word is written, the set is marked complete with L_cap =
FRAME_LEN. The set's complete flag is cleared when a capture into it starts.

Frame end. A frame is active (``ACTIVE`` = 1) from the edge that accepts its
sync. If its last group is in the input register in cycle k, ACTIVE falls at
edge k+71 (64 cycles after that group is at ``smp_out``, so that its last
error has adapted at ERR_LAG 24), or at edge d+3, d being the cycle in which
its last decision group is at ``dec_in``, whichever is later. A disabled
capture does not hold it. The role index steps to the next entry, modulo
ROLE_LEN, at the same edge.
Reads never reach a word past the last captured one. A frame whose decisions
stop before FRAME_LEN groups have been taken stays active until it is aborted
(ABORT in CTRL) or the read domain is reset. While the synchronized ABORT is 1
no frame starts. If the read domain first sees ABORT in cycle k, an active
frame that is still taking groups takes none after that cycle and falls at
edge k+71 as if its last group were in the input register in cycle k. Its
capture takes no decision group that is at ``dec_in`` in cycle k or later,
and its set stays incomplete. A frame that only waits for its decisions ends
at edge k+2. Groups outside a frame pass through with both estimates 0.

Configuration copy. The read domain copies the configuration at the first edge
at which the synchronized RUN is 1, no frame is active, no copy is held and
neither side has a prefetch in flight. The copy is dropped at the first edge
with no frame active after the synchronized RUN has been 0 while it was held,
even if RUN is 1 again by then. A frame therefore always runs to its end on
the copy it started with, and a RUN = 0 is never lost. A sync starts a frame
only while the synchronized RUN is 1. At the copy,
ROLE_RESTART sets the role index to 0, as does an index that is not below the
new ROLE_LEN, and TAP_CLEAR clears the taps of both sides. The RUN
synchronizer has no reset, so after a read-domain reset with RUN still 1 the
copy is taken in the first cycle out of reset.

Clock gating
------------

``itic_icg`` gates the history entries (each entry opens only in the cycle in
which it is written), each side (open from one cycle before its frame starts
until 64 cycles after its last group when enabled, closed for a disabled side)
and the snapshot bank (open only in the cycle in which it loads). Gating never
changes a result. The snapshot bank is the one exception to the reset rule.
It has no reset, and in release 1.2 the read-domain reset holds its gate
enable low, so the bank never loads during a read-domain reset and a
completed snapshot stays readable through it.

Test
----

Full scan: every flip-flop but those of the reset synchronizers is an ASAP7
SDFH scan flip-flop, stitched after placement into seven chains on
``clk_rd`` and one on ``HCLK``. ``scan_en`` drives the clock gates' test
enable. ``test_mode`` bypasses the reset synchronizers. In the RTL,
``scan_out`` is tied to 0 and ``scan_in`` is unread.

Read-domain reset timing
------------------------

If ``rst_rd_n`` is low in cycles c to c+n-1, ``smp_out_valid`` is 0 in cycles
c to c+n+1, stream inputs of those cycles are ignored, and every read-domain
control register holds its reset value after edge c+n+2. Inputs of cycle c+n+2
are the first to be taken. Data registers that only a valid qualifies (the
configuration copy, L_cap, the data path, the SRAM address and write data) have
no reset, the frame event toggles are cleared only by a fabric reset (in
release 1.2), and
``smp_out_data`` keeps its last value while ``smp_out_valid`` is 0, except
that the first clk_rd edge of a read-domain reset can load it once more.

Power grid
----------

Every SRAM is counted at 2.5 mW on top of its Liberty power. The sign-off
power of the workload puts the nine SRAMs at 47.9 mW and the logic at
13.0 mW (route-12). At 0.7 V the SRAMs draw about 68 mA, all of it through the
east band, so the grid there sets the pitch. The limit of 3 % of 0.7 V is
21 mV per rail.

=====  ========  ========  ===============================================
layer  width     pitch     role
=====  ========  ========  ===============================================
M1/M2  0.018 um  row       follow-pin rails
M5     0.12 um   10.8 um   ties the rails; 2.7 um over each SRAM's M4 rails
M6     0.576 um  10.8 um   horizontal, under the 0.64 um M6 width rule
M7     0.544 um  10.8 um   vertical
M8/M9  1.6 um    21.6 um   main straps, block pins on M9
=====  ========  ========  ===============================================

The pitch of M6 and M7 comes from the drop that sign-off measured. With
0.288 um M6 straps and one M7 strap every 21.6 um, at most one M7 strap
crossed each 16.72 um SRAM column, and the drop was 5.30 % (route-8). Twice
the M6 width and twice the M7 straps bring every SRAM under an M7 strap and
halve the resistance of both layers, and the drop fell to 1.90 % on the first
outline (route-9) 1.14 % (8.0 mV) on the frozen one (route-10), and 1.16 % (8.1 mV) on the
layout of the final RTL (route-12). These
figures rest on the SRAMs' stated power and are estimates. The M8 and M9
pitch was not varied.

RTL freeze
----------

The RTL is frozen with NTAPS = 14. Its netlist sets the outline at the
starting utilization of 54 %:

==========  ============================  ==========
outline     width x height                area
==========  ============================  ==========
die         117.45 x 234.90 um            27,589 um2
core        115.29 x 232.74 um            26,833 um2
==========  ============================  ==========

From here on an RTL change needs a reason from a report, a review or a failing
test, and the outline stays as it is.

Three changes were made after the freeze, each for a failing directed run:
the run-drop flag (W1), ABORT (W2) and the window's last-word compare (W4),
with the review findings H1 to H5 of the first two (:doc:`design_review`).
Together they reduced the netlist from 45,828 to 45,466 cells, and the
outline was kept.
