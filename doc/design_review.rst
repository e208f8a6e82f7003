Design review
=============

The plan was reviewed before design work began. Concrete cases were worked
through it (ordinary operation, limits and mode changes, and the budgets), and
only faults that a case could show were recorded. Five more cases (P1 to P5)
were found later by reading the plan again, and four weaknesses (W1 to W4)
were found in the finished design. The change that fixes W1 and W2 was
reviewed in the same way before its RTL was written, which found H1 to H5,
and so was the saturation count of release 1.1, which found S1 to S3. The
testbench change that lets HCLK drift was read before its first sign-off run,
which found T1 to T7, and its coverage showed T8 (section Testbench
clocks). The
table keeps each fault with its
failing case, its severity, the fix as the design now has it (or the reason
for none) and the run that covers it. The testbench runs are named in
:doc:`verification`, the loop study is ``make model-loop``, and the
synthesis, placement and routing records are in ``runs/``.

Every testbench run named below passes bit-exact in ``signoff run
signoff/itic.toml --only bench``. The loop figures quoted are from ``make
model-loop`` at NTAPS 14, which applies the bounds of the loop figures in
:doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 40 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - The upper track drifts at +0.1 %, so a slip is due about every 250
       groups. A slip moves the window one bit and every tap one place, which
       leaves the estimate unchanged, so the phase detector never sees the bit
       that the slip takes off the offset. The offset is then an open double
       integral of pd, and noise or truncation bias makes it slip at zero
       offset. With the gradient at accumulator bit 0 the taps also lag the
       drift by about 8 bits.
     - high
     - The loop output r accumulates in a phase register, and each time the
       phase passes 12/1024 bit, ``step_q`` moves the taps by 12/1024 bit
       through the shift term st, a fourth-order central difference of the
       taps scaled to that step. The offset counts r and the centring term
       ct, so a slip at +-0.5 bit recentres a response that the taps really
       carry. The gradient enters the accumulator at GSHIFT = 4, sized for a
       drift of 0.004 bit per group (spec, Tracking loop and Aligned
       gradient).
     - ``make model-loop`` over 40,960-bit frames gives +41 and -41 net slips
       per side at +-0.1 % (bound 41 +- 2), 0 at 0 % with noise, and 20.5 dB
       of cancellation under drift. Then workload.
   * - O2
     - ``slip_q`` is set at edge k. At k+1 the pointer moves and the taps
       shift, but the group extracted at k+1 was given the old pointer, so its
       four samples meet shifted taps with unshifted bits, about 80 groups per
       frame. A gradient computed before the slip lands one tap off.
     - high
     - The window base is w + ``slip_q``, taken at the same edge as the
       accumulator shift. Every group carries the slip count sc of the taps it
       met, and its gradient is moved by d = S + ``slip_q`` - sc before it is
       added, or dropped when d is more than 2 places off. The slip select
       follows the adders, so a gradient moves with its tap (spec, Window
       pointer and slips, and Aligned gradient).
     - gaps, workload
   * - O3
     - The window of the first and last groups of a frame reaches past bit 0
       or the last bit. At +0.1 % the pointer ends about 41 bits past the end,
       in words 640 and 641, which are never written. With +1 and -1 terms
       only, stale or unknown bits reach the output.
     - medium
     - A[p] is 0 outside bits 0 to 4 x L_cap - 1, L_cap being the length
       with which the read set was captured, so each term is +tap, -tap or 0.
       The mask is kept in the history with the bits, and no read goes past
       the last captured word (spec, Data flow, and Neighbour buffer and
       frames).
     - edges
   * - O4
     - An error at the ports in cycle x changes the accumulators at edge x+5,
       and the first changed output appears in cycle x+10. A port-to-port
       figure therefore reads 10 against the limit of 6, although the taps in
       use change after 5 cycles.
     - medium
     - ``err_latency_cycles`` is the first changed output cycle less x and
       the fixed tap-to-output delay of 5 cycles (spec, Error path).
     - impulse, which impulse_early and impulse_late must fail. The bench
       reports an error latency of 5 cycles.
   * - O5
     - Frames on role entries 0 and 1 have run. RUN is dropped to change MU,
       the rotation restarts at entry 0, and the next capture overwrites the
       set that holds track N-1. The capture role also stepped at the sample
       frame end, up to DEC_LAG cycles before the last decisions arrived.
     - medium
     - The role index and the sets' complete flags persist across RUN, and
       ROLE_RESTART returns the index to 0 at the copy (interface, Run
       handshake). One role index serves all three roles and steps only at
       frame end, which waits for the capture to complete (spec, Frame end).
     - runcycle, reconfig, workload
   * - L1
     - HRESETn rises before HCLK edge h0 and the synchronized reset releases
       after h2. A write in h0 to h2 is sampled by flip-flops still in reset
       and lost, while HREADYOUT (reset value 1) and OKAY complete it.
     - high
     - The address phase registers have no reset, so a transfer in the first
       cycle after release is taken. HREADYOUT stays low while the
       synchronized reset is asserted, and the transfer then completes
       normally. A write in the first cycle after release therefore has two
       wait states, and one in the next cycle the usual one. HRESETn itself
       is read by the slave only to hold HREADYOUT high while it is low
       (interface, Resets, and the crossing of scheme other in
       :doc:`integration`).
     - fabreset (release check), ahb
   * - L2
     - HRESETn pulses at group 3,000 of 10,240. The ACTIVE synchronizer
       restarts at 0, a RUN = 1 write right after release gets OKAY, and the
       read domain copies reset values inside the frame. Roles and length
       change mid-frame, and a capture can land on a set that is being read.
     - high
     - The read domain copies only when the synchronized RUN is 1, no frame is
       active and it holds no copy, and drops its copy only when RUN is 0 with
       no frame active, so a frame ends on the copy it started with. The
       synchronized ACTIVE resets to 1, and configuration writes and RUN = 1
       are refused while it reads 1 (spec, Configuration copy; interface,
       Transfers and Resets).
     - fabreset
   * - L3
     - A read reset of 1 ns clears the acknowledge toggle while a snapshot
       request is open. A fabric synchronizer that samples the reset state
       misses so short a reset in about a third of HCLK phases, and the
       fabric then answers from a bank that was never refilled. A read reset
       also clears an odd frame-end toggle and makes a false frame end, and a
       fabric reset makes a false edge from a toggle level of 1.
     - medium
     - The read domain sees its reset through a synchronizer of its own and
       steps a read-reset toggle once per reset, so even a 1 ns reset is
       reported as RD_RESET, and an open request then ends with
       SNAP_INVALID = 1. It also raises a flag in reset and holds it for 32
       ``clk_rd`` cycles after release and until the fabric acknowledges it,
       and the fabric sends and completes no request while it sees the flag.
       After a fabric reset it sends none until it counts events again, by
       when the flag of a read reset whose report the read domain dropped
       across the end of the fabric reset has reached it, so no request is
       answered without a load unless its read reset is reported. The event
       toggles are not cleared by a read reset. They are cleared while the
       read domain sees the fabric in reset, and the fabric counts again only
       after the end of its reset has crossed there and back, so no count is
       made and none after the reset end is lost (interface, Snapshot, Events
       and Resets). This is the crossing module of release 1.2; 1.0 and 1.1
       keep the earlier one, with the faults that the README lists.
     - rdreset (its sweep part and its case), fabreset (snapshot check),
       resetcross (1.2, among its trials a SNAP at once after a fabric reset
       with a read reset across the fabric's release)
   * - L4
     - During a read reset only history entry 0 is clocked. Entries 1 to 31
       keep their contents with the tag set, and errors that arrive after the
       reset adapt the cleared taps from them. At power-up they are unknown
       and make taps, offset and SRAM addresses unknown.
     - high
     - The synchronized reset is ORed into every clock-gate enable (spec,
       Clocks and resets). The snapshot bank alone has no reset, and nothing
       but the fabric's read data depends on it.
     - rdreset, and the four-state run ``make xcheck`` (651 comparisons, no
       unknown control output after reset)
   * - L5
     - The role table steps from both sides on to both sides off at cycle T.
       Groups are in the FIR until T+4 and their errors arrive until about
       T+35. A gate closed at T leaves an estimate in FIR stage 2, which is
       then subtracted from every sample of the next frame.
     - medium
     - The side enables travel with each group from the window register, and
       a disabled side has every A[p] at 0, so its estimate is 0. An enabled
       side's gate stays open from one cycle before its frame until 64 cycles
       after its last group (spec, Data flow, Pipeline and Clock gating).
     - roles
   * - B1
     - At SS with 5 % derate and 30 ps uncertainty the gradient stage as
       planned (95 um broadcast, sign select, four-input sum, 10-bit add, MU
       shift, slip select) needs about 1,220 ps in RVT and 980 ps in LVT. The
       offset loop with the KP and KI shifts inside needs about 1,060 ps in
       RVT.
     - medium
     - The gradient is split into the sum g (edge x+3) and the aligned,
       shifted ga (edge x+4), and kp and ki are registered at x+5 ahead of the
       loop at x+6. Error in to taps in use is 5 cycles of the 6 allowed
       (spec, Pipeline). SLVT is 6.4 % of the routed cells (route-7).
     - route-7, with a sign-off worst setup slack of +28.3 ps at SS. Timed
       at SS alone, its offset loops have +234.2 and +250.9 ps and its
       accumulator loops +34.5 and +39.0 ps (``runs/route-7.rst``).
   * - B2
     - HWDATA arrives 2.0 ns after HCLK and HRESP must leave by
       4.0 - 2.0 - 0.1 = 1.9 ns, so a combinational refusal has -0.1 ns
       before any logic.
     - medium
     - Every write has one wait state in which the check is registered, and
       no path runs from HWDATA to HRESP (interface, Transfers). The plan had
       the wait state only on writes that can be refused.
     - ahb, and route-7 sign-off timing, in which every slack item passes
       with the AHB-Lite port budgets
   * - B3
     - FIR and LMS are almost all per tap, about 700 cells per tap per side,
       plus about 95 for history and window. One tap therefore costs about
       1,600 cells over both sides, not 1,100, and NTAPS 16 gives about
       55,700 placed cells and 320 flip-flops on each slip select.
     - low
     - NTAPS was chosen from trial syntheses. One tap costs 1,722 cells over
       both sides, and NTAPS 14 came nearest to 50,000 placed cells. The slip
       and step registers are kept as one copy per tap pair, so that each
       copy selects two taps (:doc:`plan`, Sizing NTAPS and Timing).
     - trial syntheses at NTAPS 8, 12, 14 and 16 (``runs/synth_trials.rst``).
       Route-7 has 50,172 placed cells.
   * - B4
     - The size check admits 1.5 times ``cells`` in the synthesized netlist,
       so ``cells`` = 100,000 admits 150,000.
     - low
     - No change. ``cells`` is the sign-off ceiling, set at twice the 50,000
       estimate because synthesis settings alone can move the count by half.
       The design is tracked against about 50,000 placed cells.
     - ``runs/table.csv``, which gives 45,524 synthesized and 50,172 placed
       cells for route-7
   * - P1
     - The planned offset counted only the shift that the loop applied to the
       taps. Movement that LMS makes on its own is never counted, so after
       acquisition the response can sit up to 2 bits off the centre tap, and
       up to 4 bits after the drift reverses.
     - medium
     - The offset also adds the centring term ct, which compares the balance
       of the tap magnitudes D/S with the offset, as
       ct = sat_9(((D << 10) + (D << 7) - S x u) >>> (KC + 8)) with
       u = offset + 1024 x ``slip_q``. It is zero when the offset agrees with
       the taps (spec, Tracking loop). A weakness remains. At single groups
       just before a slip, the centre of the tap magnitudes reaches 0.51 to
       0.61 bit from the span centre, although the 64-group averages stay at
       0.42 to 0.46 bit. A slip moves the response by a whole bit, so the
       centre cannot stay strictly inside +-0.5 bit.
     - ``make model-loop``, drift-reversal frame (0.45 and 0.46 bit against
       the 0.5 bit bound on the 64-group average)
   * - P2
     - A pointer that moved only with valid groups could not take a slip that
       falls in a valid gap, while the taps did take it. Bits and taps then
       stay one place apart for the rest of the frame.
     - high
     - The stored base moves at every edge by 4v + ``slip_q``, so a slip in a
       gap moves the pointer alone, in the same cycle as the taps (spec,
       Window pointer and slips).
     - gaps
   * - P3
     - With DEC_LAG up to 255 the last decisions of a frame arrive long after
       its last output. Had ACTIVE fallen at the last output, RUN could be
       cycled and a new role table copied while the set was still being
       written.
     - high
     - ACTIVE stays 1 until the last group has left ``smp_out``, 64 more
       cycles have passed and the capture is complete or disabled (spec,
       Frame end; interface, Run handshake).
     - reconfig
   * - P4
     - A read reset clears the frame-event toggles and the acknowledge
       toggle. The toggle and the reset flag reach the fabric through separate
       synchronizers, and if the toggle's edge arrives first the fabric counts
       a frame end that did not happen, or acknowledges an open snapshot from
       a cleared bank.
     - medium
     - The frame-event toggles are not cleared by a read-domain reset, so a
       read reset makes no edge on them, and frame events are taken only
       outside a read reset. The snapshot bank has no reset, and its gate
       enable is held low by the read reset itself and by the flag after it,
       so it loads only when a request is answered and a completed snapshot
       stays readable. An open request ends with SNAP_INVALID when the
       read-reset toggle sets RD_RESET. The acknowledge is still cleared by
       the reset, and the fabric takes it two HCLK cycles behind its
       synchronizer, so the flag always arrives first (interface, Events and
       Snapshot). This holds for release 1.2, as in L3.
     - rdreset, whose sweep part moves read resets of 1 to 3 cycles across the
       HCLK phase; resetcross and ``make g1100-reset-skew`` (1.2)
   * - P5
     - HRESETn falls during the wait state of a write. Unless the reset also
       ends the transfer, it is still pending when HRESETn rises, and either
       HREADYOUT stays low or the write lands in a freshly reset register
       file.
     - high
     - While HRESETn is low, HREADYOUT is driven high from HRESETn itself,
       the transfer is abandoned and nothing is written. Transfers in the
       first cycles after release are held with wait states until the
       synchronized reset releases (interface, Resets).
     - fabreset
   * - W1
     - RUN = 0 and then RUN = 1 are written within the few ns before a sync
       starts a frame. The synchronized ACTIVE is still 0, so RUN = 1 gets
       OKAY, but the read domain sees RUN = 0 only while the new frame is
       open and keeps its copy. A ROLE_RESTART or TAP_CLEAR in that write
       does not act.
     - medium
     - A RUN = 0 seen while a copy is held is kept in a run-drop flag, and
       the copy is dropped at the frame end, then taken again with the last
       CTRL write (interface, Run handshake). The change was reviewed as H1
       to H5 below before its RTL was written.
     - handshake (runpair part), which fails on the frozen RTL
       (``runs/w1-w2-frozen.rst``); fault ``run_drop_lost``
   * - W2
     - The decisions of a frame stop before FRAME_LEN groups have been
       captured. The frame stays active until a read-domain reset (spec,
       Frame end), so no further frame starts and configuration writes are
       refused.
     - medium
     - CTRL bit 3, ABORT, ends the frame. It takes no more groups, drains
       for 70 cycles, closes the capture and leaves the set incomplete
       (interface, Abort, with the procedure).
     - handshake (abort part), which fails on the frozen RTL
       (``runs/w1-w2-frozen.rst``); fault ``abort_ignored``
   * - W3
     - The window's prefetch flag (``u_up.u_window.fetching``) stuck at 1
       survives mutation. The extra reads go past the frame, where the mask
       sets every A[p] to 0, so they reach no output that the testbench
       compares.
     - low
     - No design change. ``make sram-reads`` plays every run with a check
       bound to each SRAM that fails a read past the last word captured into
       its set (spec, Frame end). The extra read also shows at the ports in
       one case: after a frame that drops its copy, the new copy waits for
       the prefetch of the armed entry, so with a side on a set of one word
       the copy, and the earliest sync that starts the next frame, come one
       cycle later (80 cycles after the last group become 81).
     - handshake (recopy part), which fails on the planted patch and on the
       flop forced to 1; ``make sram-reads``; fault ``prefetch_stuck``
   * - W4
     - Found by the SRAM read check of W3. The window registered the last word
       to fetch from the capture length, one cycle after the arm, so the first
       request after an arm compared against the previous frame's value. A
       side that read a set of 16 groups or fewer after a longer one read
       word 1, past the capture. A side that read a longer set after one of
       16 groups or fewer stopped after word 0, so its later neighbour bits
       came from stale buffer slots.
     - medium
     - The last word follows the capture length in the same cycle.
     - reconfig, whose upper side reads a set of one word in frame 6 and
       one of four words in frame 7; fault ``w4_last_word``. The
       long-then-short case is covered by fabreset and rdreset under ``make
       sram-reads``, whose read checks failed on it.
   * - H1
     - Review of the W1 and W2 change. The frame end arms the sides and starts
       their prefetch. If the run-drop flag drops the copy and the copy is
       taken again within a few cycles, a second arm starts another prefetch
       while words of the first are in flight. The window then counts a stale
       word, its in-flight count sticks at 3, and no frame starts again.
     - high
     - The copy waits until neither side has a prefetch in flight.
     - handshake
   * - H2
     - A sync arrives in the first cycle in which the synchronized RUN is 0
       while the read domain is armed. The frozen design starts the frame and
       drops the copy at the same edge, and it then keeps arming at each frame
       end with no copy held, so frames go on starting with RUN = 0.
     - high
     - A sync starts a frame only while the synchronized RUN is 1. A sync in
       any other cycle counts as missed.
     - handshake
   * - H3
     - In the idle cycle that drops the copy, the condition that sets the
       run-drop flag and the one that clears it are both true. If setting
       wins, the next copy is dropped again at once and the arm comes twice,
       as in H1.
     - medium
     - The flag is set only while a frame is active, and the drop clears it.
     - handshake
   * - H4
     - A frame starts one to three cycles before the read domain sees ABORT.
       The synchronized ACTIVE is still 0, so the abort procedure's first
       poll reads ACTIVE = 0, and the configuration writes that follow get
       ERROR.
     - low
     - STATUS.ACTIVE, and the write checks that use it, read 1 for four HCLK
       cycles after an accepted ABORT write.
     - handshake
   * - H5
     - CTRL = 0x7 is written while RUN is already 1 and no frame is active.
       It gets OKAY, but no copy is taken, so ROLE_RESTART and TAP_CLEAR do
       not act. The frozen design has this too.
     - low
     - A CTRL write with RUN = 1 that sets ROLE_RESTART or TAP_CLEAR while
       RUN is already 1 is refused.
     - handshake
   * - S1
     - Review of the saturation count of release 1.1, before its RTL was
       written. Every sample clips and ABORT is first seen in cycle k with
       group 100 in the input register. That group is still taken, so SAT
       ends at 404 and reaches it at edge k+6, while the proposed text said
       that the count keeps the groups taken before ABORT and then holds.
     - medium
     - The specification names the group of cycle k as the last one counted,
       added at edge k+6, after which SAT holds until the next frame.
     - edges (release 1.1): the saturate case aborts a clipping frame once
       its stream has stopped and compares the count with the model, and the
       abort count part writes ABORT four times into an arriving frame whose
       every taken group saturates, and compares SAT_COUNT exactly with four
       times the groups that ``smp_out`` shows taken; fault
       ``sat_abort_group_dropped``
   * - S2
     - A snapshot completes with SAT_COUNT = 400 and the read domain is then
       reset. The proposed Resets row said that the count clears, but
       SAT_COUNT still reads 400, because the snapshot bank has no reset.
     - low
     - The row says that the internal count clears and SAT_COUNT keeps the
       completed snapshot.
     - edges (release 1.1), whose saturate case resets the read domain in a
       frame and reads the last snapshot again, and rdreset (release 1.1)
   * - S3
     - A frame ends with SAT = 400, the read domain is reset between frames,
       and a snapshot follows. The proposed text said both that SAT clears on
       a read reset and that it holds the last frame's count between frames,
       with no order between the two. The RTL gives 0.
     - low
     - The specification says that SAT holds the last frame's count, or 0
       after a read-domain reset, which takes precedence.
     - edges (release 1.1), whose saturate case takes a snapshot after the
       reset and reads 0, and rdreset (release 1.1)

Speed grade plan
----------------

The plan of the 1,100 MHz grade (:doc:`plan`, section Speed grade) was read
against the specification and the grade's limits by a reviewer with no part
in it, after the survey of the routed 1.1 layout at 909 ps and the grade's
first synthesis, and before the grade's first layout. The review found G1 to
G14. The plan as it now stands has the fixes, and the first layout, grade-1
(``runs/grade-1.rst``), was run with them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 40 18

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The survey's tracker part held the design's worst end (the centring
       term), the rate path that synthesis names and the phase loop, a
       one-cycle recurrence that makes ``step_q``, under one wrong name, and
       no closing move aimed at them.
     - high
     - The survey splits the tracker into the centring term, the rate, the
       phase loop and the slip count. The phase loop is reported per side
       with the offset and accumulator loops, and ``make loops-1100`` fails
       if any of them is negative.
     - survey of 1.1 at 909 ps, grade-1 loop report (phase loop +98.7 and
       +77.5 ps)
   * - G2
     - The attempts did not follow the survey's causes. The Vt step covered
       the loop cones only, a region had no ground in the survey, and the
       higher synthesis effort that synthesis itself suggests (FLOW-044) was
       not tried.
     - high
     - Synthesis at 1.0's effort and at high effort were both placed, and
       the better one was taken on. Vt and sizing cover every failing part.
       The tree attempt is judged after the tree, and a region is a
       condition that the placed layout must show, not an attempt.
     - grade-1: placed at -27.3 ps (effort of 1.0) and -6.2 ps (high)
   * - G3
     - The wire rule counted net delay only, so the load that long nets put
       on their drivers was counted as cell delay, and the fan-out list left
       out its largest group, the tap bits of ``acc``.
     - medium
     - The survey counts wire also where wires take over a third of the
       load that a path's cells drive, and records both capacitances for
       every end. The plan lists the fan-out nets by the ends they feed.
     - survey of 1.1 at 909 ps (wire on 41 ends, 25 % of the load)
   * - G4
     - The gates were 1.0's, not derived, the placement gate did not allow
       for the tree's derate, the global-route gate had no bound on TNS or
       ends, and the tree attempt could not be judged at placement.
     - medium
     - Gates at placement, after the tree and at global route, derived from
       route-7, the ECO trial and the survey's tree cost, each with a TNS
       bound, and an end count at global route.
     - grade-1, every gate met
   * - G5
     - The plan said that the accumulator loop pays no derate into ``acc``,
       but every failing ``acc`` path runs between taps up to three apart,
       never from a flop to itself.
     - medium
     - The claim is gone, and the plan gives the derate that the worst
       accumulator path pays (20.4 ps).
     - survey of 1.1 at 909 ps
   * - G6
     - Hold at FF was not assessed, although faster cells shorten the min
       paths and 1.0 signed off with +6.8 ps.
     - medium
     - The survey also runs at FF alone for hold, and each record gives the
       FF hold slack and the hold buffers.
     - survey of 1.1 (+9.0 ps at FF), grade-1 (+9.1 ps at FF, sign-off)
   * - G7
     - Scan, the scan_en tree, shift mode, the grade's sign-off and the loop
       report per side were missing from the plan.
     - medium
     - The plan has an item for each.
     - grade-1: scan shift through all eight chains, sign-off of
       ``signoff/itic_1100.toml``
   * - G8
     - A change of ``grade/config.mk`` did not drop the grade's stale
       stages, and the knobs of an attempt sat in files shared with 1.0.
     - medium
     - The stage rule depends on the settings file in use. The synthesis
       effort is a grade setting. The 1.0 and 1.1 netlists and DEFs were
       rebuilt with the new rules and are byte for byte those of clean-3.
     - rebuilt 1.0 and 1.1 (sha256 98315abd..., 287f1364..., 312d29f0...,
       3842374b...)
   * - G9
     - The survey wrote its log into 1.0's layout folder.
     - low
     - The survey runs in the grade's folder.
     - survey of 1.1
   * - G10
     - Some ranges quoted from the survey did not match its paths, and the
       SRAM slacks were not marked as estimates.
     - low
     - The ranges are those of the reports, and the SRAM figures are marked.
     - survey of 1.1
   * - G11
     - The 25 % SLVT gate at placement had no check.
     - low
     - ``make slvt-1100`` checks the placed layout at 25 % and the final one
       at 35 %.
     - grade-1 (10.4 % placed, 8.2 % final)
   * - G12
     - ``func_1100.sdc`` tightened the ``HRESETn`` bound, a fabric-domain
       path, to the read period.
     - low
     - That bound stays at 1,000 ps.
     - sign-off sdc check of grade-1
   * - G13
     - The plan gave no step for an RTL change that the grade might need.
     - low
     - The record describes such a change and its latency cost, and the
       change is not made.
     - not needed, grade-1 closed
   * - G14
     - The drop estimate scaled the whole 1.0 figure by the clock and left
       out the added leakage.
     - low
     - The plan states the scaling and its caveat and leaves the figure to
       sign-off.
     - grade-1 sign-off ir check

The grade's sign-off found one more fault, in the testbench. At 0.909 ns, with
HCLK at 4 ns, the runs rdreset and fabreset failed (``runs/grade-1.rst``).
Both were races of the testbench against the clock crossing, and both are
mended (section Testbench clocks below).

The review also recomputed the following and found them sound, and the design
has since measured most of them. Sample in to sample out takes 7 of the 8
allowed cycles, and the bench measures 7. The 32-entry history covers ERR_LAG
24, and the 640-word bank map enables one bank per set. The outline came to a
core of 115.29 by 232.74 um at 54.12 % utilization (``runs/floorplan.rst``),
and five SRAMs take 210 um of its height. The 191 west pins and 22 south pins
fit their edges at 1.165 and 4.486 um. The accumulator loop meets SS with
+34.5 ps on ``u_up`` (route-7). The SRAM clock pins are 60 to 70 ps ahead of
the register mean, and no hold buffer drives an SRAM input (route-7). Hold at
the SRAM inputs rests on the SRAM's typical-only view, so that margin is an
estimate. SLVT is 6.4 % of the routed cells.
Static IR drop was not judged by the review. The whole sign-off run of
route-12 measured 1.16 % (8.1 mV) on VDD, which is an estimate because the
SRAMs are counted at their typical-only view. See the README for the current
sign-off state.

Testbench clocks
----------------

Until release 1.2, the testbench drove HCLK at exactly four read cycles from
one start phase, so every crossing of the block had been exercised at a
single phase of two clocks that the specification calls asynchronous. HCLK
now drifts against clk_rd (:doc:`verification`, Clocks), and ``make
phase-runs`` and ``make eco-phase-runs`` play every run at 1.0 and 0.909 ns
from four start phases. The drift showed the two races R1 and R2 and no
design fault. The change, with the new checks of release 1.1 and the recopy
part, was then read against the specification, before its first sign-off
run, by a reviewer with no part in it, which found T1 to T7. The coverage
measured on the new testbench then showed T8.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 40 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A directed frame of 8 groups at 0.909 ns is sent in 7.3 ns, before
       ACTIVE = 1 has crossed. run_frame polled ACTIVE for 0 once the stream
       was sent, read the last frame's 0, and pushed the next frame into the
       active one, whose sync the block misses as specified (rdreset, 288
       mismatches).
     - medium
     - run_frame reads EVENTS before the frame and waits until both counts
       have moved by one before it polls ACTIVE.
     - rdreset and every run that uses run_frame, at both periods and four
       phases (``runs/phases-1.rst``)
   * - R2
     - After a fabric reset in a frame, fabreset read STATUS and, while it
       showed ACTIVE = 1, wrote RUN = 1 and expected ERROR. When the frame
       ended between the read and the write, the write was taken and RUN
       stayed 1 (fabreset, 12 mismatches).
     - medium
     - Each RUN write is followed by a STATUS read in the next transfer. A
       write followed by ACTIVE = 1 must be refused, and the write that meets
       the frame end may go either way with CTRL checked against the answer.
     - fabreset, at both periods and four phases
   * - T1
     - The snapshot sweep of release 1.1 now runs its reference pair up to
       seven more times, not three, and the change was not named. More
       retries throw away more references with a count of 0.
     - medium
     - The limit and its cause (one phase gave four reference frames in a
       row without a slip) are in :doc:`verification` of release 1.1. The
       trial still reports a problem when every reference has a 0.
     - edges (release 1.1)
   * - T2
     - No planted fault showed that the recopy part catches the window's
       prefetch flag stuck at 1.
     - medium
     - Fault ``prefetch_stuck_recopy`` plants it and expects handshake to
       fail.
     - handshake; sign-off faults and mutants checks
   * - T3
     - The claims that every run passes at both periods and four phases,
       with at least as many compares, had no run record.
     - medium
     - ``runs/phases-1.rst`` holds the verdicts and the compare counts.
     - ``make phase-runs``, ``make eco-phase-runs``
   * - T4
     - The abort count takes the last group a frame took from ``smp_out``.
       A design that sees ABORT one or two cycles later than specified, and
       counts the later groups too, still passes, because only groups that
       reach the ports 5 clk_rd cycles after the write must pass unchanged.
     - low
     - Not fixed. Pinning the last group to the crossing bound needs the read
       cycle of the HCLK edge that writes CTRL, and a bound that is wrong by
       one cycle fails the block at some phase. The 5-cycle bound of the
       abort part stays, and this is listed as a weakness.
     - none
   * - T5
     - ``scripts/phase_runs.py`` ignored the exit code and allowed 300 s a
       run, so a run over sign-off's 40 s, or one that printed BENCH PASS
       and then exited nonzero, passed.
     - low
     - A nonzero exit fails the run, and each run gets the bench's budget
       from the design file (40 s).
     - ``make phase-runs``
   * - T6
     - At a read period that divides HCLK (for example 1.0005 ns), the phase
       stands still and the drift is lost without a warning.
     - low
     - At start-up every run checks that the HCLK edges of the first 4,000
       cycles fall into each of 50 bins of the read cycle, and reports a
       problem otherwise.
     - every run; seen failing at 1.0005 ns (``runs/phases-1.rst``)
   * - T7
     - The generator of ``saturate_gains`` checks clipping in both
       directions over the whole case, while the text said frames 4 to 7.
     - low
     - The text now says what the generator checks.
     - ``make cases`` of release 1.1
   * - T8
     - The coverage of release 1.0 on the new testbench, 97.7 % of lines and
       95.0 % of branches, stayed below release 1.1's 98.7 / 97.5 %. No case
       of 1.0 made the output clip or the tracker saturate, so the LMS update
       of taps that slipped twice between a gradient and its use, and the
       saturation of the tracker's proportional term and rate, were never
       reached; 1.1 reaches them only with its own saturate cases.
     - low
     - The case ``clip`` plays frames at GAINS = 0x0F000000, the gains of
       1.1's ``saturate_gains``, without the count, and the edges run plays
       it after ``edges``. The coverage of 1.0 rose to 98.8 / 97.8 %
       (``signoff run --only coverage`` on the change, and run clean-6).
       Fault ``rate_wraps`` lets the rate wrap past +255: edges fails with
       5,156 mismatches, and no other run fails.
     - edges; sign-off faults check (clean-6)
