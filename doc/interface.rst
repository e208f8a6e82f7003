Banjul-ITIC interface
=====================

This page says what you see at every port and register of Banjul-ITIC, fully
enough to verify the block from it. The signal processing behind the ports is
in :doc:`spec`.

Ports
-----

=====================  ====  =========  ===================================================
port                   dir   clock      meaning
=====================  ====  =========  ===================================================
clk_rd                 in    -          read clock, 1.0 GHz
rst_rd_n               in    -          read-domain reset, active low, asynchronous
HCLK                   in    -          fabric clock, 250 MHz
HRESETn                in    -          fabric reset, active low, released on an HCLK edge
smp_in_data[31:0]      in    clk_rd     four equalized samples, lane 0 in [7:0] is earliest
smp_in_valid           in    clk_rd     the group is present
smp_in_sync            in    clk_rd     the group is the first of a sector frame
smp_out_data[31:0]     out   clk_rd     four canceled samples, lane order as the input
smp_out_valid          out   clk_rd     the group is present
err_in_data[31:0]      in    clk_rd     four detector errors, y - y_ideal, 8 bits each
err_in_valid           in    clk_rd     the errors are present
dec_in_data[3:0]       in    clk_rd     four hard decisions, bit 0 earliest
dec_in_valid           in    clk_rd     the decisions are present
HSEL .. HREADY         in    clk_fab    AHB-Lite slave inputs (HADDR[11:0], HTRANS[1:0],
                                        HWRITE, HSIZE[2:0], HWDATA[31:0])
HRDATA, HREADYOUT,     out   clk_fab    AHB-Lite slave outputs
HRESP
test_mode              in    -          1 in scan test: reset synchronizers bypassed
scan_en                in    -          1 shifts the scan chains
scan_in[7:0]           in    -          scan chain inputs
scan_out[7:0]          out   -          scan chain outputs (0 in the RTL)
=====================  ====  =========  ===================================================

Streams have no backpressure. A stream input is read only in a cycle in which
its valid is 1, and the data of other cycles is free.

Register map
------------

All registers are 32 bits wide, at word addresses, on ``HADDR[11:0]``. Fields
not listed read 0 and ignore writes. "cfg" marks a configuration field, which
the read domain copies at the start of a run (see `Run handshake`_).

=======  ============  ======  ===========================================================
offset   name          access  fields
=======  ============  ======  ===========================================================
0x000    ID            RO      [31:0] 0x49544943
0x004    CTRL          RW      [0] RUN, [1] ROLE_RESTART, [2] TAP_CLEAR, [3] ABORT; reset 0
0x008    STATUS        RO/W1C  [0] ACTIVE (synchronized; see `Abort`_), [1] RD_RESET (set once
                               for each read reset that does not overlap a fabric reset; write
                               1 to clear), [2] SNAP_BUSY, [3] SNAP_VALID, [4] SNAP_INVALID
0x00C    EVENTS        RO      [15:0] frames started, [31:16] frames ended (both wrap); reset 0
0x010    FRAME_LEN     RW cfg  [13:0] groups per frame, 1 to 10,240; reset 10,240
0x014    LAGS          RW cfg  [4:0] ERR_LAG, 0 to 24; [15:8] DEC_LAG; reset 0
0x018    GAINS         RW cfg  [3:0] MU, [11:8] KP, [19:16] KI, [27:24] KC; reset in
                               the spec's loop figures
0x01C    ROLE_LEN      RW cfg  [2:0] entries in use, 1 to 4; reset 3
0x020    ROLE0         RW cfg  [1:0] UP_SET, [5:4] LO_SET, [9:8] CAP_SET, [12] UP_EN,
                               [13] LO_EN, [14] CAP_EN
0x024    ROLE1         RW cfg  as ROLE0
0x028    ROLE2         RW cfg  as ROLE0
0x02C    ROLE3         RW cfg  as ROLE0
0x030    LOCK_THR      RW cfg  [9:0] lock threshold on abs(kp); reset 16
0x040    SNAP          WO      write 1 to [0] to request a snapshot; reads 0
0x100    UP_TAP0..15   RO      snapshot: upper side tap j at 0x100 + 4j, sign-extended
0x140    UP_OFFSET     RO      snapshot: upper offset, sign-extended
0x144    UP_FREQ       RO      snapshot: upper frequency, sign-extended
0x148    UP_STATE      RO      snapshot: [15:0] net slips this frame (signed), [16] LOCK,
                               [17] UP_STALE, [18] SYNC_MISSED
0x180    LO_TAP0..15   RO      as 0x100, lower side
0x1C0    LO_OFFSET     RO      as 0x140
0x1C4    LO_FREQ       RO      as 0x144
0x1C8    LO_STATE      RO      as 0x148 with [17] LO_STALE
=======  ============  ======  ===========================================================

Reset role table: ROLE0 = upper 2, lower 1, capture 0; ROLE1 = upper 0,
lower 2, capture 1; ROLE2 = upper 1, lower 0, capture 2; every enable set.
This reads track N-1, then N+1, then N with both neighbours.

Transfers
---------

Only 32-bit transfers are supported. HSIZE is checked on writes only, and an
address that is not word-aligned counts as unmapped. Snapshot words for taps
j >= NTAPS read 0. ROLE3 resets to 0. Every transfer is answered as follows.

=============================================  ==========================================
transfer                                       response
=============================================  ==========================================
read, any address                              OKAY, no wait state; unmapped reads give 0
write that is accepted                         one wait state, then OKAY
write that is refused                          one wait state, then the two-cycle ERROR;
                                               no register changes
=============================================  ==========================================

A write is refused when any of these holds:

* the address is unmapped or read-only (ID, EVENTS, snapshot words), or HSIZE
  is not 2;
* it writes a cfg register while RUN is 1 or ACTIVE as STATUS shows it (see
  `Abort`_) is 1;
* it writes CTRL with RUN = 1 while ACTIVE as STATUS shows it (see `Abort`_)
  is 1, or with RUN = 1 and ABORT = 1, or with RUN = 1 and ROLE_RESTART or
  TAP_CLEAR set while RUN is already 1;
* a value is out of range: FRAME_LEN 0 or over 10,240, ERR_LAG over 24,
  ROLE_LEN 0 or over 4, a set number of 3;
* a ROLEn entry names one set for two of its enabled roles;
* it writes SNAP while a snapshot is open (SNAP_BUSY = 1).

The wait state is there so that the check is registered: no path runs from
HWDATA to HRESP. A read returns every earlier write's value, also when its
address phase meets that write's data phase.

Run handshake
-------------

Configuration is quasi-static. The fabric writes it only while RUN is 0 and the
synchronized ACTIVE is 0, and the read domain copies it only when the
synchronized RUN is 1 and no frame is active, so the copy never sees a changing
value. ROLE_RESTART and TAP_CLEAR act at the copy: the role index goes to 0, and
the taps of both sides are cleared. The role index and the sets' complete flags
persist across RUN cycles, so a RUN cycle between frames, for example to change
MU, does not restart the rotation.

Writing RUN = 0 during a frame is accepted. The frame runs to its end on its
copy, and no further frame starts. ACTIVE stays 1 until the frame's last
decision has been captured and its last error has adapted, so a RUN cycle made
as early as the handshake allows cannot load a configuration while the previous
frame is still being captured.

A RUN = 0 that the read domain sees while it holds a copy always drops that
copy, at the end of the current frame if one is active. This holds even when
RUN is 1 again before the frame ends, which can happen when RUN = 0 and RUN = 1
are written just as a sync starts a frame and the synchronized ACTIVE has not
yet risen. The read domain then takes a new copy after the frame end, with the
ROLE_RESTART and TAP_CLEAR of the last CTRL write, before the next frame can
start. A sync that arrives while the synchronized RUN is 0 never starts a
frame, and counts as a missed sync.

ROLE_RESTART and TAP_CLEAR act only at a copy, so they are written together
with a change of RUN from 0 to 1. A CTRL write with RUN = 1 that sets either
bit while RUN is already 1 is refused. Write both bits again whenever you set
RUN, because the copy takes them from the last CTRL write.

Abort
-----

ABORT ends a frame that will not end by itself, for example one whose
decisions stopped before FRAME_LEN groups were captured. Without it such a
frame stays active until a read-domain reset. ABORT is written with RUN = 0
and keeps its value until the next accepted CTRL write. While the read domain
sees it, from cycle k on:

* no frame starts, and a sync counts as a missed sync;
* an active frame takes no further groups, so later groups pass with both
  estimates 0, and its last 70-cycle drain starts from the cycle in which ABORT
  was seen, so that the errors of the groups already taken still adapt;
* the frame's capture stops, and its neighbour set stays incomplete, so a
  later frame that reads that set runs with the side stale until the set has
  been captured again;
* a frame that is already in its drain finishes the drain;
* a frame that only waits for its decisions ends at edge k+2.

The frame then ends as usual. EVENTS counts its end, the role index steps, and
the configuration copy is dropped. Taps, loop states and the other sets are
kept. STATUS.ACTIVE reads 1 for four HCLK cycles after an accepted ABORT
write, so that a frame which started just before the read domain saw ABORT is
not missed while its ACTIVE is still being synchronized.

To abort:

1. Write CTRL = 0x8 (ABORT = 1, RUN = 0).
2. Read STATUS until ACTIVE is 0. This takes at most 74 clk_rd cycles and
   three HCLK cycles after the write ends (86 ns at 1.0 GHz), and one HCLK
   cycle more in silicon.
3. Change the configuration if needed, then write CTRL with RUN = 1 (ABORT =
   0), with TAP_CLEAR set if the taps should start again from 0.

A read-domain reset also ends the frame, and clears more (see `Resets`_).

Snapshot
--------

Writing SNAP sets SNAP_BUSY and clears SNAP_VALID and SNAP_INVALID. The read
domain then loads all snapshot words at one edge and acknowledges, and the
fabric sets SNAP_VALID and clears SNAP_BUSY. Snapshot words read 0 while
SNAP_BUSY is 1 or SNAP_VALID is 0. A request while one is open is refused with
ERROR and leaves the open one alone. A write of SNAP with bit 0 clear is
accepted and does nothing while no snapshot is open.

The snapshot bank has no reset, and it loads only when the read domain
answers a request. Its clock gate is held shut during a read-domain reset, so
a completed snapshot stays readable, unchanged, through any read reset.

A read reset raises a flag in the read domain, which holds it until 32 clk_rd
cycles after release and until the fabric acknowledges it. While the flag is
up, the fabric is handling the read reset, and a SNAP written then waits and
is sent when that handling ends. A request that reaches the read domain while
the flag is up is answered there without a load, and the fabric never
completes such an answer as valid. An open or waiting request ends with
SNAP_INVALID = 1 and SNAP_VALID = 0 when a read reset sets RD_RESET. A request
written after a read reset has asserted and before RD_RESET is set, which the
fabric may send before it has seen the flag, also ends with SNAP_INVALID.

After a fabric reset the fabric sends no request until it counts events again
(see `Events`_). By the RTL a SNAP accepted before then waits with
SNAP_BUSY = 1 and is sent at the eighth HCLK edge after the edge that
releases HRESETn; the fabric's own reset ends two edges after that edge. A
read reset that the read domain drops across the end of the fabric reset
(see `Resets`_) has raised its flag before then, so the request waits until
the handling of that reset ends, or is sent after it, and completes with
SNAP_VALID = 1 and the state after the read reset (taps 0), while RD_RESET
stays 0. Apart from these waits, when a request is sent is free, and it then
completes as any request does.

Events
------

EVENTS counts frame starts and frame ends in the fabric domain. The read
domain steps a toggle of its own for each frame start, each frame end and each
read-domain reset (``u_cdc.event_toggle[0]``, ``[1]`` and ``[2]``), and the
fabric counts, or sets RD_RESET, when it sees the toggle change. Frame events
are taken only outside a read reset, so a frame that a read-domain reset cuts
short has its start counted and no end. Apart from a fabric reset, which
clears EVENTS, a reset of one domain alone neither makes nor loses a count,
because a read-domain reset leaves the toggles as they are.

After a fabric reset, EVENTS counts every start and end that the read domain
makes after it has seen the fabric reset end, and none before. While the read
domain sees the fabric in reset, it clears the toggles and drops its events.
The fabric counts again only when the end of its reset has crossed to the
read domain and back, and its edge detectors follow the synchronized toggles
in every cycle, so the clear is never counted. Events that the read domain
makes before it sees the fabric counting again wait in pending bits and are
counted then. A frame start after a fabric reset is therefore never lost.

ACTIVE and the frame toggles cross to HCLK on separate two-flop synchronizers.
STATUS.ACTIVE is read straight from its synchronizer, and each count steps at
the HCLK edge after its synchronized toggle has changed. A read returns the
registers as they stand at the end of its address phase, so it returns a new
value when its address phase ends at the HCLK edge given below or later. The
master takes that value one HCLK cycle later, at the end of the data phase.
Edges are counted from the sync edge, the clk_rd edge that takes a frame's
sync group at ``smp_in``, or from the frame end edge, the clk_rd edge at which
ACTIVE falls in the read domain (see :doc:`spec`, Frame end). ACTIVE rises and
the start toggle steps one clk_rd cycle after the sync edge. Times are from
the clk_rd edge to the HCLK edge, in HCLK cycles of 4 ns.

=============  ==============  ===========  =============  ===============
new value      counted from    HCLK edge    clk_rd 1.0 ns  clk_rd 0.909 ns
=============  ==============  ===========  =============  ===============
ACTIVE = 1     sync edge       3rd or 4th   2.25 to 3.25   2.23 to 3.23
started + 1    sync edge       4th or 5th   3.25 to 4.25   3.23 to 4.23
ACTIVE = 0     frame end edge  3rd          2.0 to 3.0     2.0 to 3.0
ended + 1      frame end edge  4th          3.0 to 4.0     3.0 to 4.0
=============  ==============  ===========  =============  ===============

In simulation each count moves one HCLK edge after ACTIVE. In silicon either
synchronizer can take one HCLK edge more when the read-domain change falls
within its resolution window before an HCLK edge, so a count can move with
ACTIVE or up to two edges after it.

A STATUS read made just after you push a short frame can still return
ACTIVE = 0 from before the frame. Between two frames, ACTIVE reads 0 for only
one or two HCLK cycles when the next sync comes at the earliest (cycle F+4 in
:doc:`spec`), because ACTIVE is then 0 in the read domain for five clk_rd
cycles, and a slow poll of STATUS can miss that end. To find the end of a
frame:

1. Read EVENTS before you push the frame, and note the started count.
2. Push the frame, then poll until the started count has stepped or ACTIVE
   has been read as 1. A sync that the read domain ignores (SYNC_MISSED)
   never steps the count.
3. Poll EVENTS until the ended count has stepped from its value of step 1.
   Both counts wrap at 16 bits.

If you poll STATUS for ACTIVE = 0 instead, the ended count can lag it by up to
two HCLK edges. An EVENTS read whose address phase ends two or more HCLK edges
after that of the STATUS read that returned 0 shows the frame as ended.

Resets
------

===================================  =================================================================
event                                outcome
===================================  =================================================================
read-domain reset alone              The frame in progress ends: taps, loops, role index and complete
                                     flags clear, the configuration copy is dropped and ACTIVE falls.
                                     Stream inputs are ignored and smp_out_valid is 0 from the
                                     assertion until two clk_rd edges after release. The fabric sees
                                     RD_RESET = 1, ends an open snapshot request as invalid, and
                                     keeps its registers. With RUN still 1, the read domain copies
                                     the configuration again once it is out of reset.
fabric reset alone                   Registers return to their reset values and RUN is 0; the read
                                     domain ends its current frame on the copy it holds, then
                                     stops. The synchronized ACTIVE resets to 1, so writes that
                                     need ACTIVE = 0 are refused until the real value has crossed
                                     (about three HCLK cycles).
AHB while HRESETn is low             HREADYOUT is 1 and no transfer is taken.
transfer in the first cycle after    The address phase is taken. HREADYOUT stays 0 until the fabric
HRESETn rises                        logic is out of reset, then the transfer completes normally.
HRESETn falls in a data phase        The transfer is abandoned: HREADYOUT is 1 while HRESETn is low
                                     and nothing is written.
sample in the first cycle after      Ignored; the first frame starts with a sync after the
rst_rd_n rises                       configuration copy and prefetch.
===================================  =================================================================

The read domain sees its own reset through a synchronizer and steps the
read-reset toggle once, one edge after it sees the reset. The toggle crosses
to HCLK through a synchronizer. A STATUS read therefore returns RD_RESET = 1
when its address phase ends at the fourth HCLK edge after the third clk_rd
edge that follows the fall of rst_rd_n, or later (14 to 19 ns at 1.0 GHz). In silicon each of the two synchronizers can add one edge
of its clock. A reset of any length is reported once, also one that begins
while the fabric is still handling the previous one. After each step the
toggle rests for eight clk_rd cycles, longer than one HCLK period, so that the
fabric sees every step, and a read reset seen in that time steps it when the
rest ends.

A read reset that begins while the fabric is in reset, up to the last clk_rd
edge before the fabric leaves it (two HCLK edges after HRESETn rises), is
dropped by the read domain and does not set RD_RESET. One that begins later
sets it, once the fabric counts again (see `Events`_). A fabric reset clears
STATUS anyway, so RD_RESET reads 0 after power-up.

The read-reset flag, the event toggles and the snapshot bank behave as this
page says in release 1.2. Releases 1.0 and 1.1 keep the earlier crossings, in
which a read reset that begins while the previous one is still being handled
does not set RD_RESET, a read reset across the end of a fabric reset can count
a frame start and end that never happened, and a read reset that reaches the
snapshot handshake's flip-flops at different edges can reload the bank while
SNAP_VALID is 1. Their fabric sends a request as soon as it is out of reset,
and a request that meets a read reset across the end of a fabric reset ends,
as in 1.2, with SNAP_INVALID or with the state after the read reset.

Where requests meet
-------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
cfg write against RUN or ACTIVE             refused with ERROR (see Transfers)
RUN = 0 and RUN = 1 in one frame's tail      RUN = 1 is refused while ACTIVE is 1
RUN = 0 then 1 as a sync starts a frame     both accepted; the copy is dropped at the frame
                                            end and taken again before the next frame
sync while the synchronized RUN is 0         ignored, SYNC_MISSED set
ABORT during a frame                         ACTIVE falls at edge k+71 at the latest, k being
                                             the cycle in which the read domain sees ABORT
ABORT with RUN = 1                           refused with ERROR
refused ROLEn write                          ERROR after one wait state, entry unchanged
snapshot request while one is open           ERROR, the open request continues
read reset during a snapshot handshake       request ends with SNAP_INVALID
SNAP at once after a fabric reset, read      request waits, then SNAP_VALID with the state
reset dropped across the fabric's release    after the read reset (see Snapshot)
sector sync during a frame's tail            ignored, SYNC_MISSED set
set read right after its capture             allowed: the next frame starts only after the
                                             capture completed
a set captured and read in one frame         impossible: refused at the ROLEn write
slip in a valid gap                          pointer and taps both take it in that cycle
decisions after the frame's last group       not captured
==========================================  ==================================================
