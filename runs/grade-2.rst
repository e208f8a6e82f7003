Speed grade 1,100 MHz with repaired read-reset crossings (run grade-2)
======================================================================

Grade-2 is the layout of release 1.2 after the repair of its read-reset
crossings: the sources of 1.1 with ``grade/rtl/itic_cdc.sv`` in place of
``itic_cdc``, synthesized at high effort for 909 ps and laid out with the
settings of grade-1 (``make g1100-layout``, eight threads). Releases 1.0 and
1.1 keep their crossings, and their netlists and final DEFs were rebuilt in
the same tree byte for byte as route-12's and eco1-1's.

Faults and repair
-----------------

Three faults of the crossing module were found in releases 1.0, 1.1 and 1.2:

* A read reset that begins while the previous one's flag is still held, or
  within about one HCLK period after the flag drops, made no new rise of the
  flag at the fabric, so RD_RESET stayed 0 although the taps, loops, role
  index, complete flags and copy had been cleared.
* The event toggles were cleared when both resets were seen in the read
  domain, through a fabric reset synchronized in clk_rd, so the clear could
  reach the fabric after its edge detectors had started to count. A read
  reset near the end of a fabric reset after an odd number of frames made
  EVENTS read 0x00010001.
* The snapshot bank's gate enable came from three flip-flops that a buffered
  reset net reaches at different times, so the first edge of a read reset
  could open the gate and load the partly reset state while SNAP_VALID was 1.

The repair reports each read reset by a toggle of its own, stepped once per
reset through a synchronizer of ``rst_rd`` and rested for eight cycles after
each step. While the read domain sees the fabric in reset it clears the
toggles and drops events, and the fabric counts again only after the end of
its reset has come back, with events made in between held in pending bits.
The reset itself holds the bank's gate enable low. The first version of the
repair let two read resets three cycles apart step the toggle twice between
HCLK edges, which a simulation of the crossing module alone found; the
rest of eight cycles closes it. A second version delayed the reset toggle
by two more HCLK stages; the rdreset run then read STATUS before RD_RESET was
set, and the stages were taken out, because the toggle already steps two
clk_rd edges after the flag.

Cases
-----

========================================  ===========================  ===========================
check                                     crossings of 1.0             crossings of 1.2
========================================  ===========================  ===========================
``resetcross``, 1.0 ns, phase 0.37 ns     BENCH FAIL, 320 mismatches   BENCH PASS
``resetcross``, 0.909 ns, phase 0.37 ns   BENCH FAIL, 317 mismatches   BENCH PASS
``resetcross``, 1.0 ns, phase 2.62 ns     BENCH FAIL, 324 mismatches   BENCH PASS
``resetcross``, 0.909 ns, phase 2.62 ns   BENCH FAIL, 310 mismatches   BENCH PASS
``reset-skew``, 1.0 and 0.909 ns          FAIL, 8 mismatches each      PASS, 0 mismatches
the twelve earlier runs, 1.0 ns           BENCH PASS                   BENCH PASS
========================================  ===========================  ===========================

On the crossings of 1.0 the run fails in 34 of 46 trials of a second 1-cycle
read reset, from 3 cycles after the first one's release on, 64 of 81 trials
after power-up, all 68 trials of a read reset after the end of a fabric
reset and 26 of 40 of a fabric reset inside a read reset::

    MISMATCH at 402.6 ns: second reset of 1 cycle(s) 3 cycles after the release,
    RD_RESET: read 008 gave 00000000 ... expected 00000002

The skew check fails where ``rd_flag`` is late with ``req_sync`` or with
``ack_rd``, at each of the four edges::

    MISMATCH at 51031.87 ns: trial 20 (late: req_sync rd_flag, edge +0): 31 snapshot
    words changed with SNAP_VALID 1 (UP_TAP0 00000000 was 00000003, ...)

The columns of 1.2 are the grade's RTL. ``make g1100-phase-runs`` played
``resetcross``, then a run of its own, with the other twelve runs at both
periods and four start phases: 104 of 104 passed. Run clean-7 (a release
build from a fresh clone of commit 879a63f) then failed sign-off's design
check of the grade, which allows at most twelve runs (``fail bench/runs: 13
runs (at most 12)``), and was stopped. The trials now follow the sweep of
the grade's ``rdreset`` run, which ``grade/design.json`` gives the plusarg
``+resetcross`` (commit 768a3e1).

Layout
------

=============================  ============  ==============  =================
stage                          worst setup   TNS             other
=============================  ============  ==============  =================
placement, ideal clocks        -70.2 ps      -144 ps         hold -1.0 ps
tree and repair                +18.9 ps      0               479 hold buffers,
                                                             +10.0 ps min at SS
global route                   +11.1 ps      0               280 hold buffers
detailed route                                               0 violations
final, flow report, SS         +13.0 ps      0               hold +9.7 ps at SS
=============================  ============  ==============  =================

Placement missed the plan's gate of -30 ps, where grade-1 placed at -6.2 ps.
The worst placed path is the slip counter of the lower tracker
(``u_lo.u_tracker.slips[0]`` to ``slips[15]``), which the repair of the
tree stage closed. The routed layout met every bar of the flow, so no ECO
stage was run.

===================  ===========  ===========
loop                 ``u_up``     ``u_lo``
===================  ===========  ===========
offset loop          +187.5 ps    +189.0 ps
slip select          +114.0 ps    +157.7 ps
phase loop           +51.9 ps     +107.4 ps
accumulator loop     +19.2 ps     +27.1 ps
===================  ===========  ===========

The routed layout has 49,392 cells (RVT 34,043, LVT 11,165, SLVT 4,184), an
SLVT share of 8.5 %, and the ``scan_en`` tree a worst slew of 110.3 ps.

Sign-off figures
----------------

``signoff run signoff/itic_1100.toml --only
size,placement,routing,power,slack,constrained,exceptions,goals,crossings,structure
--record`` renewed the 13 figures of those checks in ``runs/signoff.csv``.
Every check it ran passed, the crossings check with the new entries (9 of
9), except goals, which needs the bench figures that only a whole run
measures; the run therefore ended in SIGNOFF FAIL and judged nothing else.

==============================  ============  ============
figure                          grade-1       grade-2
==============================  ============  ============
setup slack, SS                 +21.8 ps      +18.4 ps
hold slack, FF                  +9.1 ps       +7.4 ps
power, workload (estimate)      64.58 mW      64.59 mW
synthesized cells               45,057        45,040
cell area                       8,599.5 um2   8,609.4 um2
wire length                     372,612 um    368,553 um
timed endpoints                 46,719        46,831
excepted endpoints              4,432         4,518
==============================  ============  ============

The excepted endpoints rose by 1.9 %, just inside the record's 2 %, from the
new synchronizers of the crossing module. The whole sign-off of the grade is
run clean-7.
