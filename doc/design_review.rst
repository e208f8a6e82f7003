Design review
=============

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan (ordinary operation, limits and
mode changes, and the budgets) and recorded only faults that a case could show.
Five more cases (P1 to P5) were found later by reading the plan. The table
keeps each fault with its failing case, its severity, the fix as it now stands
in :doc:`spec` and :doc:`interface` (or the reason for none) and the run that
covers it. The testbench runs are named in :doc:`verification`, the loop study
is ``make model-loop``, and timing items are covered by the synthesis and
placement reports in ``runs/``.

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
     - The loop output r moves the taps in steps of 1/64 bit through the step
       term st, and the offset counts r, so a slip recentres a response that
       the taps really carry. The gradient enters the accumulator at
       GSHIFT = 4, sized for a drift of 0.004 bit per group (spec, Tracking
       loop and Aligned gradient).
     - ``make model-loop`` at +0.1 % and -0.1 % over a 40,960-bit frame
       (41 +/- 2 net slips per side) and at 0 % with noise (no net slip),
       then workload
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
     - impulse, which model variants one cycle slower and one cycle faster
       must fail
   * - O5
     - Frames on role entries 0 and 1 have run. RUN is dropped to change MU,
       the rotation restarts at entry 0, and the next capture overwrites the
       set that holds track N-1. The capture role also stepped at the sample
       frame end, up to DEC_LAG cycles before the last decisions arrived.
     - medium
     - The role index and the sets' complete flags persist across RUN, and
       ROLE_RESTART returns the index to 0 at the copy (interface, Run
       handshake). Unlike the plan, one role index serves all three roles and
       steps only at frame end, which waits for the capture to complete
       (spec, Frame end).
     - reconfig, workload
   * - L1
     - HRESETn rises before HCLK edge h0 and the synchronized reset releases
       after h2. A write in h0 to h2 is sampled by flip-flops still in reset
       and lost, while HREADYOUT (reset value 1) and OKAY complete it.
     - high
     - An address phase in the first cycle after release is taken, HREADYOUT
       stays 0 until the fabric logic is out of reset, and the transfer then
       completes normally (interface, Resets).
     - fabreset, ahb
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
       fabric then answers from a bank that was never refilled. A read reset also clears an odd frame-end toggle and
       makes a false frame end, and a fabric reset makes a false edge from a
       toggle level of 1.
     - medium
     - A read reset is reported as RD_RESET and held until the fabric has seen
       it. An open request then ends with SNAP_INVALID = 1, and the fabric
       discards toggle edges that arrive while it handles the reset, so no
       count is made or lost (interface, Snapshot, Events and Resets). For a
       fabric reset the interface states only that the registers return to
       their reset values.
     - rdreset_sweep, fabreset
   * - L4
     - During a read reset only history entry 0 is clocked. Entries 1 to 31
       keep their contents with the tag set, and errors that arrive after the
       reset adapt the cleared taps from them. At power-up they are unknown
       and make taps, offset and SRAM addresses unknown.
     - high
     - The synchronized reset is ORed into every clock-gate enable (spec,
       Clocks and resets).
     - rdreset, and the four-state simulation after reset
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
       (spec, Pipeline). SLVT is kept to these cones (:doc:`plan`, Budgets).
     - synthesis and placement timing at the gradient, product, offset and
       accumulator endpoints
   * - B2
     - HWDATA arrives 2.0 ns after HCLK and HRESP must leave by
       4.0 - 2.0 - 0.1 = 1.9 ns, so a combinational refusal has -0.1 ns
       before any logic.
     - medium
     - Every write has one wait state in which the check is registered, and
       no path runs from HWDATA to HRESP (interface, Transfers). The plan had
       the wait state only on writes that can be refused.
     - ahb, and the synthesis timing report (no HWDATA to HRESP path)
   * - B3
     - FIR and LMS are almost all per tap, about 700 cells per tap per side,
       plus about 95 for history and window. One tap therefore costs about
       1,600 cells over both sides, not 1,100, and NTAPS 16 gives about
       55,700 placed cells and 320 flip-flops on each slip select.
     - low
     - The unit estimates were corrected, NTAPS is chosen from trial
       syntheses at 8 and 16, and the slip-select tree is sized for the chosen
       NTAPS (:doc:`plan`, Units and Sizing NTAPS).
     - trial syntheses at NTAPS 8 and 16, with the cell difference over 8
       recorded in ``runs/``
   * - B4
     - The size check admits 1.5 times ``cells`` in the synthesized netlist,
       so ``cells`` = 100,000 admits 150,000.
     - low
     - No change. ``cells`` is the sign-off ceiling, set at twice the 50,000
       estimate because synthesis settings alone can move the count by half.
       The design is still planned at about 50,000 placed cells and tracked
       against that figure.
     - cell count of every synthesis and placement in ``runs/``
   * - P1
     - The planned offset counted only the shift that the loop applied to the
       taps. Movement that LMS makes on its own is never counted, so after
       acquisition the response can sit up to 2 bits off the centre tap, and
       up to 4 bits after the drift reverses.
     - medium
     - The offset also adds the centring term ct = sat_9((L - E) >>> KC),
       formed from the tap magnitudes on either side of the centre (spec,
       Tracking loop).
     - ``make model-loop``, drift-reversal figure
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
     - The fabric discards toggle edges that arrive while it handles a read
       reset, and an open request ends with SNAP_INVALID (interface, Events
       and Snapshot). Each received edge is delayed until the reset flag is
       sure to have arrived, so the flag is always seen first.
     - rdreset_sweep
   * - P5
     - HRESETn falls during the wait state of a write. Unless the reset also
       ends the transfer, it is still pending when HRESETn rises, and either
       HREADYOUT stays low or the write lands in a freshly reset register
       file.
     - high
     - While HRESETn is low HREADYOUT is 1, the transfer is abandoned and
       nothing is written (interface, Resets).
     - fabreset

The review also recomputed the following and found them sound: 7 of the 8
allowed cycles from sample in to sample out, the 32-entry history at ERR_LAG
24, the 640-word bank map with one bank per set enabled, 13,500 um2 at 54 %
utilization in a core of about 112 by 224 um, five SRAMs in 210 of the 224 um
edge, 191 west pins and 22 south pins against their edges, the accumulator
loop as planned at about 830 ps in RVT, SRAM hold at FF with the SRAM clock
50 ps early, and SLVT near 15 % of cells. IR drop was not judged, because the
plan gives no strap pitch.
