Speed grade 1,100 MHz, snapshot requests held after a fabric reset (run grade-3)
================================================================================

Grade-3 is the layout of release 1.2 after the repair of its snapshot
handshake at the end of a fabric reset, laid out anew from synthesis with the
settings of grade-2 (``make g1100-layout``, eight threads) on commit 09294cd.
Releases 1.0 and 1.1 do not change.

Fault and repair
----------------

The crossing module of grade-2 (commit 4eb388a) drops the report of a read
reset that it sees while it still sees the fabric in reset, and it answers a
snapshot request without loading the bank while its read-reset flag is up.
A SNAP whose address phase was in the first HCLK cycle after HRESETn rose was
sent when the fabric left reset, before its synchronizer had taken the flag
of such a read reset. The read domain answered it without a load, no
RD_RESET came, and the request completed with SNAP_VALID = 1 and the taps of
the snapshot taken before both resets.

The repair holds every request after a fabric reset until the fabric counts
events again (``rd_reset_busy`` is also high while ``count_en`` is 0), that
is until the end of the fabric reset has crossed to the read domain and
back. The flag of a read reset whose report is dropped rises at least two
clk_rd edges before the end of the fabric reset reaches the read domain, so
the fabric sees it first and the request waits for its handling to end. The
flag of every later read reset comes with its report. By the RTL, a SNAP written at once
after a fabric reset is now sent at the eighth HCLK edge after the edge that
releases HRESETn, instead of the third.

Case
----

A new group of ``resetcross`` trials (57): after a snapshot of adapted taps,
not all 0, a fabric reset of three HCLK cycles, a SNAP in the first HCLK cycle
after HRESETn rises, and a read reset of 1 to 4 cycles that begins from
10 ns before to 4 ns after the fall of the fabric's synchronized reset, in
0.25 ns steps. The request must end with SNAP_INVALID, or with SNAP_VALID and
all 16 upper taps 0. Played by ``+test=rdreset +resetcross`` from the default
HCLK start phase:

========================================  ==========================  ==========================
crossing module                           clk_rd 1.0 ns               clk_rd 0.909 ns
========================================  ==========================  ==========================
1.2 of grade-2 (4eb388a)                  BENCH FAIL, 16 mismatches   BENCH FAIL, 17 mismatches
1.2 of grade-3 (09294cd)                  BENCH PASS: 19 invalid,     BENCH PASS: 18 invalid,
                                          38 valid with taps 0        39 valid with taps 0
1.1 (``+test=resetcross``)                this group 0 of 57 failed   this group 0 of 57 failed
========================================  ==========================  ==========================

On grade-2's module the failing trials are those whose read reset begins
4.5 to 0.75 ns before the fall of the fabric's synchronized reset at 1.0 ns
(4.75 ns and on at 0.909 ns), for example::

    MISMATCH at 243884.3 ns: SNAP at once after a fabric reset, read reset of 1 cycle(s)
    -4.00 ns from the fabric's release: SNAP_VALID with UP_TAP0 fffffffd, UP_TAP1 fffffff0,
    not the cleared taps after the read reset

On the crossings of 1.1 the other groups fail as before (34, 34, 64, 68 and
26 trials), and this group passes: 35 requests ended SNAP_INVALID and 22
SNAP_VALID with the cleared taps. With grade-3's module, ``scripts/phase_runs.py``
played the grade's twelve runs at 1.0 and 0.909 ns from four HCLK start
phases: 96 of 96 passed.

A probe outside the project, a small top that drives only the ports of the
grade's RTL (a fabric reset of three HCLK cycles, released 0.1 ns after an
HCLK edge h0, and a SNAP whose address phase ends at h1) and prints the HCLK
edge at which ``u_regs.snap_req`` toggles, saw the toggle at h8 (32.0 ns
after h0) with grade-3's module and at h3 (12.0 ns) with grade-2's, at
1.0 and 0.909 ns. This matches the count from the RTL given in the
interface notes (Snapshot); the probe is not committed and no check of the
project depends on it.

Layout
------

The netlist grew by 1,274 cells over grade-2's (synthesis at high effort
took other choices: SLVT cells 5,158 against 3,634); it is equivalent to the
RTL (``make g1100-equiv``, 19 s).

=============================  ============  ==============  =================
stage                          worst setup   TNS             other
=============================  ============  ==============  =================
synthesis estimate             -8 ps                         46,314 cells
placement, ideal clocks        -50.2 ps      -64 ps
tree and repair                +15.2 ps      0               321 hold buffers
global route                   +13.7 ps      0               496 hold buffers
detailed route                                               0 violations
final, flow report, SS         +17.2 ps      0               hold +9.2 ps
=============================  ============  ==============  =================

Placement missed the plan's gate of -30 ps, as grade-2 did (-70.2 ps). The
worst placed path is the lower tracker's product to its detector
(``u_lo.u_tracker.product[1][0]`` to ``detector[9]``), which the repair of the
tree stage closed. The routed layout met every bar of the flow, so no ECO
stage was run. The layout took about three minutes on eight threads.

===================  ===========  ===========
loop                 ``u_up``     ``u_lo``
===================  ===========  ===========
offset loop          +160.1 ps    +222.4 ps
slip select          +173.3 ps    +224.9 ps
phase loop           +76.0 ps     +60.1 ps
accumulator loop     +28.6 ps     +23.7 ps
===================  ===========  ===========

The routed layout has 50,898 cells (RVT 34,182, LVT 11,787, SLVT 4,929), an
SLVT share of 9.7 %, 56 % utilization, and the ``scan_en`` tree a worst slew
of 109.1 ps. Its LEF equals 1.0's (``make views-1100-lef``). The clk_rd
register skew is 18.4 ps at SS and 19.4 ps at FF (``make g1100-clocks``).

Sign-off figures
----------------

``signoff run signoff/itic_1100.toml --only
size,placement,routing,power,slack,constrained,exceptions,goals,crossings,structure
--record`` renewed the 13 figures of those checks in ``runs/signoff.csv``.
Every check it ran passed (crossings 9 of 9, slack 42 of 42) but goals,
which needs the bench figures that only a whole run measures, so the run
ended in SIGNOFF FAIL and judged nothing else.

==============================  ============  ============
figure                          grade-2       grade-3
==============================  ============  ============
setup slack, SS                 +18.4 ps      +23.4 ps
hold slack, FF                  +7.4 ps       +8.7 ps
power, workload (estimate)      64.59 mW      64.91 mW
synthesized cells               45,040        46,314
cell area                       8,609.4 um2   8,705.4 um2
wire length                     368,553 um    381,526 um
timed endpoints                 46,831        46,811
excepted endpoints              4,518         4,478
==============================  ============  ============

Synthesized cells rose by 2.8 % and wire length by 3.5 %, beyond the
record's 2 %, which is why the record was renewed before the release run.
The whole sign-off of the grade is run clean-9.
