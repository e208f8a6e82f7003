Banjul-ITIC verification
========================

The testbench (``tb/itic_tb.sv``) drives the block from case files that the
reference model writes into ``tests/cases/``, and compares every output bit in
every cycle. Directed runs for resets and the AHB-Lite slave are written in the
testbench itself from :doc:`interface`.

Clocks
------

The testbench runs clk_rd at the period of ``+period_ns`` (1.0 ns for
releases 1.0 and 1.1, 0.909 ns for release 1.2) and HCLK at 4.002 ns, 500 ppm
slower than the nominal 4 ns. The two clocks are asynchronous in the block, so
the testbench lets their phase drift: against a 1.0 ns clk_rd, each HCLK
cycle moves the HCLK edges 2 ps later within the read cycle, so the phase
passes through every value once in 500 HCLK cycles (2.0 us). At 0.909 ns, HCLK
is 4.403 read cycles long, so five HCLK cycles place its edges about 0.18 ns
apart across the read cycle, and this comb slides 12 ps every five cycles.
Every edge of both clocks is placed from time 0, so the rounding to the 1 ps
time step does not add up over a run.

``+hclk_phase_ns`` sets the time of the first HCLK edge (0.37 ns when it is
not given). ``make phase-runs`` plays every run at both read periods and at
HCLK start phases of 0.37, 1.11, 2.62 and 3.88 ns, prints each verdict, and
fails if any run fails. ``make eco-phase-runs`` does the same for the
testbench of release 1.1, which release 1.2 shares. Both are part of ``make
signoff`` and of CI. Sign-off plays each run once, at the start phase of
0.37 ns.

Case files
----------

A case file is plain text, one command per line. Lines that begin with ``#``
are comments; the first of them names the generator command and the seeds.
All numbers are hexadecimal.

===========================  ====================================================================
line                         action of the testbench
===========================  ====================================================================
``C addr data``              AHB-Lite write of data to addr; OKAY expected
``E addr data``              AHB-Lite write; ERROR expected
``Q addr data``              AHB-Lite read; data expected
``N``                        request a snapshot, poll STATUS until SNAP_BUSY is 0, expect
                             SNAP_VALID 1
``W n``                      n clk_rd cycles with every stream valid 0; smp_out_valid 0 expected
``K n``                      rst_rd_n low for n cycles; the next n+2 ``S`` lines run during and
                             after it as the spec's read-domain reset timing says
``S v s smp ev err dv dec``  one clk_rd cycle: drive smp_in_valid v, smp_in_sync s,
``ov out``                   smp_in_data smp, err_in_valid ev, err_in_data err,
                             dec_in_valid dv, dec_in_data dec; expect
                             smp_out_valid ov and, when ov is 1, smp_out_data out
===========================  ====================================================================

``C``, ``E``, ``Q`` and ``N`` lines stand only where the read domain is idle
(no frame active); the testbench holds every stream valid at 0 while it runs
them, and the ``W`` line after a RUN write gives the read domain time to copy
the configuration and prefetch (at least 16 cycles).

A fabric command with the prefix ``B`` (for example ``B C 004 00000001``)
is started in the background: the testbench goes on with the following ``S``
lines while the command runs on HCLK, and checks its response when it ends.
``A`` polls STATUS until ACTIVE reads 0; as ``B A`` it polls in the
background. A background command waits for the one before it to end.

Every ``S`` line has all ten fields. Numbers carry no leading zeros, and the
data field of a stream whose valid is 0 is written 0 (the testbench may drive
any value there). Runs of idle cycles with nothing expected are written as
``W`` lines.

Every case starts from both resets, with every register at its reset value.
The second comment line names the case, its seed and the NTAPS that the file
was generated for, which must match the RTL. The files are written by
``make cases`` (``model/gen_cases.py``), which plays each file back into a
fresh model and fails on any difference. The errors are closed loop: each is
sat_8(y - y_ideal) of the model's own output ERR_LAG cycles earlier, y_ideal
being the noiseless 1 + 2D + D^2 response of the true bits, and the decisions
are the true bits of the output DEC_LAG cycles earlier. Noise is 2 sample
units, and the upper neighbour drifts at +0.1 % and the lower at -0.1 % unless
the table says otherwise.

=============  =======================================================================  =======
case           what it covers                                                           S lines
=============  =======================================================================  =======
workload       three frames of 10,240 groups through the reset role table (capture      30,801
               only, upper side, both sides), ERR_LAG 12, DEC_LAG 20, each sync at
               the first cycle the block accepts it; snapshot of both sides and
               EVENTS at the end
gaps           three frames of 3,072 groups at about 2/3 zone rate (runs of 2 to 6      13,527
               groups, then 1 to 3 idle cycles), drift +-0.2 %; slips fall on
               groups and on the first, second and third cycle of a gap
edges          FRAME_LEN 1,001 (not a multiple of 16), drift +-0.3 %, so both ends of   3,084
               every frame are masked and the window runs past the captured frame
impulse        two frames of 256 groups without errors, a RUN cycle with TAP_CLEAR,     849
               then a frame with both sides whose errors are all 0 except the
               group after the ``# impulse`` comment; the first output that
               differs from its input sample is 10 cycles after that error
impulse_early  the impulse case with the accumulators taking the gradient one cycle     849
               early; must fail against the RTL
impulse_late   the same, one cycle late; must fail against the RTL                      849
runcycle       three frames of 2,048 groups, a RUN cycle and MU = 1 between frames 2    6,225
               and 3; frame 3 still uses role entry 2 (both sides)
roles          ROLE_LEN 4 (capture only, upper side, both sides, lower side), four      2,695
               frames of 512 groups back to back and a snapshot, then a fifth frame
               on entry 0 and another snapshot, whose state words show that entry's
               stale flags
histmax        ERR_LAG 25 refused, then ERR_LAG 24 and DEC_LAG 30, three frames of      3,243
               1,024 groups, each preceded by 20 groups without sync, so that a
               capture that starts too early takes their decisions
rdreset        read-domain reset of 3 cycles at group 300 of frame 3 (both sides        2,695
               on); the sector, its errors and decisions go on; after the copy,
               frame 4 finds both sets incomplete (UP_STALE, LO_STALE) and frame 5
               reads the upper side
reconfig       DEC_LAG 100; RUN = 0 in the background early in frame 3, a FRAME_LEN     4,446
               write refused in its tail, a sync ignored in its tail (SYNC_MISSED),
               snapshot, then FRAME_LEN 600 with ROLE_RESTART and RUN at once; frame
               4 reads both sides. After RUN cycles to FRAME_LEN 16 and then 64, the
               upper side reads a set of one word in frame 6 and of four in frame 7
clip           three frames of 1,024 groups at the reset gains (capture only, upper     8,408
               side, both sides), then GAINS = 0x0F000000 (KP 0, KI 0, KC 15) from
               frame 4: the tracker runs away, the sides slip 5 to 73 times net a
               frame, and frames 4 to 7 clip 18 samples above 127 and 21 below -128;
               a RUN cycle back to the reset gains and frame 8 on both sides. The
               ``edges`` run plays it after ``edges``
=============  =======================================================================  =======

The generator fails the ``clip`` case unless frames 4 to 7 have samples
above 127 and below -128, and a copy of the model that plays frames 4 to 7 at
the reset gains has none, so that the clipping comes from GAINS. It reaches
the saturation of the tracker's proportional term and rate, and the LMS
updates of taps that slipped twice between a gradient and its use.

Neighbour buffer reads
----------------------

``make sram-reads`` builds the testbench again with ``tb/itic_sram_reads.sv``,
which binds a check to every ``itic_sram`` instance, and plays every run. The
check looks inside the design, so it stays out of the testbench that sign-off
runs. For each set it keeps the word that the last capture write reached, a
word being 256 x bank + address. A read of a set beyond that word fails the
run, and so does a read with an unknown address or write enable, because reads
must never reach a word past the last captured one (:doc:`spec`, Frame end). A
set that has not been captured since power-up has no captured word, so any
read of it fails too. The pins all come from flip-flops and the banks take
them at the rising edge of clk_rd, so the check samples them at the falling
edge. Each run must end with the number of reads it checked and none past the
last captured word. Sign-off's fault ``prefetch_stuck`` plants the window's
prefetch flag stuck at 1 and expects this check to fail.

Directed runs
-------------

The ``ahb``, ``fabreset`` and ``handshake`` runs and the sweep part of
``rdreset`` drive random groups and check every output against its input where no side is
enabled or the taps in use are known to be 0. The testbench
releases ``HRESETn`` 0.1 ns after an HCLK rising edge, as a flip-flop on HCLK
would. Among others, the ``fabreset`` run makes the timing checks below.

==================  ==============================================================
check               stimulus and expected response
==================  ==============================================================
release             A write whose address phase is in the first cycle after
                    HRESETn rises has two wait states, because the synchronizer
                    holds the fabric logic for two edges. One cycle later, it has
                    the usual one.
snapshot            A snapshot completes, HRESETn is low across one HCLK edge,
                    and SNAP is written in the first transfer after it, while the
                    acknowledge of the previous request is still crossing. The
                    three STATUS reads that follow must show SNAP_BUSY = 1 and
                    SNAP_VALID = 0, because the request has to reach the read
                    domain and its own acknowledge has to come back first.
bypass, fabric      With ``test_mode`` = 1, a write in the first cycle after
                    HRESETn rises has one wait state.
bypass, read        With ``test_mode`` = 1, read resets of 1 to 3 cycles drop
                    only the groups of the reset cycles, and the group of the
                    first cycle after ``rst_rd_n`` rises is passed through.
==================  ==============================================================

RUN pairs against a sync
------------------------

The ``handshake`` run has three parts, which start from both resets. Its first
part, ``runpair``, writes CTRL = 0 and then CTRL with RUN = 1 in two
back-to-back transfers, and sends a sector sync 0 to 35 clk_rd cycles after
the transfers start. This covers every outcome of the race between the pair
and the sync. The sweep is made with the second write at 0x7, 0x3 and 0x5, and
once more with CTRL = 0 alone. The sync moves in whole clk_rd cycles, and the
drift of HCLK moves the phase within a cycle from one trial to the next.

Only set 0 is captured, once at the start of the run, so that each role entry
shows its own stale flags in a snapshot:

=====  ==========  ==========  ========  ========
entry  upper side  lower side  UP_STALE  LO_STALE
=====  ==========  ==========  ========  ========
0      set 0       set 1       0         1
1      set 1       set 0       1         0
2      set 0       off         0         0
=====  ==========  ==========  ========  ========

Each trial first writes CTRL = 0 and CTRL = 0x3 and runs a frame with errors
on entry 0, so that the upper taps are not 0 and the read domain is armed on
entry 1. The frames of the pair and after it get no errors, so the taps can
change only through TAP_CLEAR. The response to the second write, EVENTS and a
snapshot after the pair frame tell the outcome, and the outcome gives the entry
of the next frame:

=====================  =================================  ============  ============
outcome                seen as                            next entry    next entry
                                                          (restart)     (no restart)
=====================  =================================  ============  ============
RUN = 1 refused        ERROR, and the run writes the      0             2
                       value again once ACTIVE reads 0
no frame               EVENTS unchanged                   0             1
frame on the new copy  the pair frame shows entry 0       1             none
frame on entry 1       the pair frame shows entry 1       0             2
=====================  =================================  ============  ============

After the pair frame the upper taps must read 0 with TAP_CLEAR and as before
without it. A sweep with ROLE_RESTART must produce a frame on entry 1 with RUN
= 1 accepted, which is the race itself, and every sweep must reach both a
refusal and a trial without a frame, or the run fails. Entry 2 reads set 0, so
the arm at the end of a frame on entry 1 starts a prefetch just before the
copy is dropped and taken again. With CTRL = 0 alone, a second sync is sent
once ACTIVE reads 0, and it must start no frame.

Abort
-----

The second part of ``handshake``, ``abort``, ends frames with ABORT while
groups keep arriving, with the
reset role table and FRAME_LEN 256. After each abort it reads CTRL back as
0x8, checks that CTRL = 0x9 and 0xF are refused and leave it unchanged, writes
RUN = 1 and runs the next frame to its normal end. Groups that reach the ports
from 5 clk_rd cycles after the ABORT write must pass unchanged. The stale flags
of the next frame show whether the aborted capture left its set incomplete.

=======================  ======================================  ======================================
phase                    stimulus                                expected
=======================  ======================================  ======================================
mid-frame                decisions stop at group 64, ABORT at    ACTIVE reads 0 within the bound;
                         group 128                               EVENTS counts the end; the next frame
                                                                 reads set 2 with UP_STALE
armed                    ABORT with no frame active, then a      ACTIVE reads 1 just after the write
                         sync                                    and 0 later; no frame starts;
                                                                 SYNC_MISSED; after RUN = 1 the frame
                                                                 runs on the entry that was armed
drain, capture complete  ABORT 24 cycles after the last group    the next frame reads the captured set
                                                                 with the upper side enabled
drain, capture open      DEC_LAG 200, ABORT 20 cycles after the  CTRL = 0x9 refused while ACTIVE is 1;
                         last group                              ACTIVE reads 0 within the bound; the
                                                                 set stays incomplete
stalled capture          decisions stop at group 100, and        ACTIVE reads 0 within the bound; the
                         ACTIVE is still 1 150 cycles after the  set stays incomplete
                         last group
sync sweep               a sync 0 to 15 clk_rd cycles after the  ACTIVE reads 0 within the bound, and
                         ABORT write starts                      the LAGS write after the poll is
                                                                 accepted
=======================  ======================================  ======================================

Before the sync sweep, with RUN = 1 and no frame active, CTRL = 0x7, 0x3 and
0x5 must be refused.

The bound is 100 ns from the end of the ABORT write to the end of the first
STATUS read that shows ACTIVE = 0. ABORT reaches the read domain within 3
clk_rd cycles of the HCLK edge that writes it, the drain and the frame end
take 71 cycles more, the synchronized ACTIVE follows within two HCLK cycles
(8 ns), and one poll takes 8 ns, which comes to about 90 ns. A frame that is
still active 2 us after the write fails the run, and the rest of the run is
skipped.

Copy after a drop
-----------------

The third part of ``handshake``, ``recopy``, times the configuration copy that
a RUN pair forces at a frame end. A frame that started on the old copy drops
it at its end, and the arm at that end starts the prefetch of the next entry,
which the new copy waits for. A set of 16 groups is one word and is fetched in
one read, since reads never pass the last captured word, so the copy and the
earliest frame after it must come sooner than for a set of 17 groups.

Set 0 is captured with FRAME_LEN 16 and set 1 with FRAME_LEN 17, and every
later frame has 17 groups. Entries 0 and 1 read the empty set 2 on the upper
and the lower side, so the stale flags of a snapshot name the last frame.
Entry 2 enables one side on set 0 or set 1 and is only armed, at the end of
the pair frame on entry 1.

Each trial arms entry 1 with CTRL = 0x3 and a frame, writes CTRL = 0 and
CTRL = 0x3 against a sync as in ``runpair``, and sends a second sync a number
of cycles after the pair frame's last group. EVENTS and a snapshot give the
outcome:

=============================  =========================================  ==========================
frames started, last entry     outcome                                    next trial
=============================  =========================================  ==========================
(RUN = 1 refused)              no new copy                                first sync one cycle later
2, entry 0                     pair frame on the old copy, second sync    gap one cycle shorter
                               started a frame (SYNC_MISSED 0)
1, entry 1                     pair frame on the old copy, second sync    gap one cycle longer
                               ignored (SYNC_MISSED 1)
1, entry 0 or 2, entry 1       pair frame missed or on the new copy       first sync one cycle earlier
=============================  =========================================  ==========================

The trials find the shortest gap at which the second sync starts a frame,
for each side on each set. The run fails unless the gap for one word is
shorter than that for two words on both sides. The RTL gives 80 and 81
cycles. With the window's prefetch flag stuck at 1, the side reads word 1 of
the one-word set too, and both gaps are 81.

Read-reset crossings
--------------------

Release 1.2 has its own crossing module (:doc:`integration`, Release 1.2),
and two checks of it fail on the crossings of 1.0 and 1.1 and pass on it.

The ``resetcross`` trials drive the ports only. The grade's ``rdreset`` run
plays them after its own trials, because ``grade/design.json`` gives it the
plusarg ``+resetcross`` (sign-off allows twelve runs); ``+test=resetcross``
plays them alone. Each trial must read the stated value:

==========================  ====================================================  ===================
trial                       stimulus                                              expected
==========================  ====================================================  ===================
second read reset           a long read reset, RD_RESET read as 1, cleared and    RD_RESET = 1 about
                            read as 0 after release, then a second reset of 1     150 cycles later,
                            or 2 cycles, 3 to 48 cycles after the first one's     and 0 after it is
                            release (92 trials, across the flag's hold and drop)  cleared
read reset after power-up   a read reset 3 to 42 cycles after ``rst_rd_n`` rises  RD_RESET = 1, and 0
                            at power-up, with the fabric out of reset (80         with no second
                            trials, and one without a second reset)               reset
read reset across the end   one or three frames, then HRESETn low for 6 HCLK      EVENTS = 0 200
of a fabric reset           cycles and a read reset of 2 to 5 cycles that         cycles later, then
                            begins 0 to 8 ns after HRESETn rises (68 trials)      exactly one start
                                                                                  and end for a new
                                                                                  frame
fabric reset inside a       as above, but ``HRESETn`` is low across one HCLK      as above
read reset                  edge 2 to 11 cycles into a read reset that ends 10
                            or 50 cycles after it (40 trials)
frame right after a         RUN written as soon as ACTIVE reads 0 after a         EVENTS counts the
fabric reset                fabric reset, and a frame pushed at once              frame's start and
                                                                                  end
SNAP at once after a        a snapshot of adapted taps (not all 0), then          SNAP_INVALID, or
fabric reset, read reset    HRESETn low for 3 HCLK cycles, a SNAP whose address   SNAP_VALID with
across the fabric's         phase is in the first HCLK cycle after HRESETn        all 16 upper taps
release                     rises, and a read reset of 1 to 4 cycles that         0
                            begins 10 ns before to 4 ns after the fabric's
                            synchronized reset falls, in steps of 0.25 ns (57
                            trials)
==========================  ====================================================  ===================

``make g1100-reset-skew`` builds the grade's RTL with
``tb/itic_reset_skew.sv``, which forces flip-flops inside the design and so
stays out of the sign-off testbench. After a completed snapshot it asserts
``rst_rd_n`` 150 ps before a clk_rd edge and holds chosen flip-flops of the
snapshot handshake (``req_sync``, ``ack_rd``, ``rd_flag``) at their pre-reset
values until just before the next edge, as a buffered reset net that reaches
them late would. All eight choices at four edges are tried at 1.0 and
0.909 ns, and SNAP_VALID and all 38 snapshot words must be unchanged
afterwards. On the crossings of 1.0 and 1.1 the ``resetcross`` trials and
this check fail (``runs/grade-2.rst``), which is why neither is played for those
releases. The last group of trials alone passes on the crossings of 1.1 too
(``runs/grade-3.rst``).

Sign-off's mutants check of 1.2 in run clean-9 caught 29 of its 30 drawn
mutants (control 20 of 20). The survivor holds ``u_regs.snap_apart`` at 1,
so that a request completes at the first match of acknowledge and request
after it is sent. ``snap_apart`` guards against the acknowledge of a request
that a fabric reset cleared, still on its way when the next request is sent.
On 1.1's crossings the fabreset run catches this mutant: in its trial
'snapshot in the first transfer after a short reset' STATUS showed
SNAP_VALID two transfers after the SNAP (2 mismatches at 1.0 ns, in a
testbench built once with the mutant, which no make rule keeps). On 1.2's
crossings a request is sent only when ``rd_reset_busy`` is 0, so that:

* after a fabric reset, the fabric sends no request until it counts events
  again, six HCLK edges or more after its reset ends. The read domain
  answers the cleared request within three clk_rd edges of the reset's
  first HCLK edge, and the answer reaches ``snap_ack`` four HCLK edges
  later, so it is there before the first send;
* after a read reset, which clears the acknowledge, the acknowledge follows
  the request again three clk_rd edges after release and reaches the fabric
  four HCLK edges later, while the flag holds ``rd_reset_busy`` at 1 for 32
  clk_rd cycles after release and three HCLK edges more;
* a SNAP while one is open is refused, and an open request ends otherwise
  only at a read reset or a fabric reset, the two cases above, so no request
  is sent before the last one's acknowledge has come back.

So the acknowledge equals the request before every send, differs from it at
the next edge, and ``snap_apart`` is 1 whenever the other terms of
``snap_done`` hold. By this reasoning the mutant changes nothing at the
ports at the block's clock ratios, and no run can catch it; it rests on
clk_rd ticking during each fabric reset, so it is not a proof for clocks of
any ratio, and no formal proof was run. A testbench of the grade built
once with the mutant passed all 96 phase runs (12 runs at 1.0 and
0.909 ns from four HCLK start phases, the ``resetcross`` trials among them).
The design keeps
``snap_apart``, which 1.0 and 1.1 need.

Speed grade
-----------

Sign-off plays the testbench of release 1.1, with the ``resetcross`` trials
added to ``rdreset``, on the 1,100 MHz grade (release 1.2) with clk_rd at 0.909 ns. Before HCLK drifted, HCLK was exactly four read
cycles at 1.0 ns, so every crossing of the block had been exercised at one
phase of the two clocks, and the grade's ratio of 4.4 was the first other
phase. Two runs then failed on testbench races, which were mended by waiting
on what the ports show:

==================  ======================================================  ==================================================
check               before                                                  now
==================  ======================================================  ==================================================
end of a directed   Polled STATUS.ACTIVE for 0 once the frame's stream      Reads EVENTS before the frame, polls EVENTS until
frame (rdreset,     had been sent. A frame of 8 groups at 0.909 ns is       both counts have moved by one (a compare), then
and every run that  sent in 7.3 ns, before ACTIVE = 1 crosses, so the       polls ACTIVE for 0 and waits as before. The next
uses run_frame)     poll could read the last frame's 0 and push the next    frame is sent only after this frame's end has
                    frame into the active one, whose sync the block         been counted.
                    misses as specified.
RUN 1 refused       Read STATUS, and while it showed ACTIVE = 1, wrote      Writes RUN = 1 and reads STATUS in two back-to-back
after a fabric      RUN = 1 and expected ERROR. The frame could end         transfers. A write followed by ACTIVE = 1 must get
reset (fabreset)    between the read and the write, so the write was        ERROR with CTRL unchanged. The write that meets
                    taken and the rest of the run failed.                   the frame end may get either answer, and CTRL
                                                                            must read what it answered (RUN = 1 taken is
                                                                            written back to 0). At least one refusal is
                                                                            still required.
==================  ======================================================  ==================================================

Besides these two, the testbench gained the recopy part of ``handshake``, a
check at start-up that fails a run whose read period would hold the phase
of HCLK still (its edges in the first 4,000 HCLK cycles must fall into each
of 50 bins of the read cycle), and the ``clip`` case, which the ``edges``
run plays after ``edges`` (T8 in :doc:`design_review`). No other check,
compare or run changed, and each run makes at least as many compares as
before at the sign-off phase (``runs/phases-1.rst``, ``runs/phases-2.rst``).

Continuous integration
----------------------

``make ci`` runs four parts side by side, each with its thread count pinned
so that they share the 15 cores, and prints the time of each
(``scripts/ci_parts.sh``). The phase runs follow the early sign-off in the
base and grade parts.

=========  ===============================================  =======  =====  =====  ======  ======
part       contents                                         threads  run 1  run 2  run 3   run 4
=========  ===============================================  =======  =====  =====  ======  ======
ci-bench   lock, design, bench, coverage and mutants of     5        796 s  878 s  1670 s  1746 s
           ``signoff/itic.toml``
ci-base    synthesis and placement of 1.0, the layout and   4        225 s  251 s  1021 s  846 s
           SLVT checks, the placed-netlist proof, the
           early sign-off, ``make phase-runs``
ci-grade   the same for the 1.2 grade, with ``make          4        236 s  262 s  1480 s  1440 s
           eco-phase-runs`` in runs 1 to 4 and ``make
           g1100-phase-runs`` since the grade has its own
           crossing module
ci-eco     lock, design and bench of release 1.1            2        542 s  630 s  1525 s  1523 s
=========  ===============================================  =======  =====  =====  ======  ======

Every run was ``.ci/run`` from a fresh clone with an empty HOME. Run 1, on
commit f85d7f4, took 805 s in all beside a sign-off run of the grade. Run 2,
on commit 87a645a, took 887 s (14.8 minutes) with the machine otherwise
idle. Run 3, on commit 6dd5610, passed in 1,670 s (27.8 minutes) at the
lowest priority while three sign-off runs of five threads each used the
machine. Run 4, on commit 0dd142e, whose testbench, build and CI files are
those of the last commit (later commits change only documents and run
records), passed in 1,759 s (29.3 minutes) beside three record runs of
sign-off at three threads each; it is above the aim of 20 minutes. The time
on an idle machine was not measured for this testbench. Runs 1 and 2 had
neither the phase runs nor the larger testbench, whose build takes about 7
minutes at four jobs on an idle machine and 15 to 25 minutes beside
sign-off runs. The serial CI of release 1.1 took 56 minutes. The bench part
sets the time, and most of it is the mutants.

Since the grade part builds and plays the grade's own testbench, CI takes
longer: ``.ci/run`` passed on commit 4eb388a in 3,690 s and on commit
0f49760 in 3,863 s (about 64 minutes), each run by the landing check after
the stop of the session, which ends every run of the session; what else ran
on the machine then is not on record. Both are above the aim of 20 minutes,
and their part times were not kept.
