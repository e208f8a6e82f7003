Speed grade 1,100 MHz, first layout
===================================

Grade-1 is the first layout of the 1,100 MHz grade: release 1.1's sources
synthesized and laid out again for a read clock of 909 ps in the outline,
pins and macro places of release 1.0 (``make g1100-layout``, eight threads).
It was run after the survey of the routed 1.1 layout at 909 ps and the review
of the grade's plan (:doc:`../doc/design_review`, G1 to G14), and it met
every gate of the plan on its first pass, so no second attempt was needed.

Survey of 1.1 at 909 ps
-----------------------

``make survey-1100`` timed the routed 1.1 database at 909 ps with SS alone
loaded: a miss of 74.5 ps, a TNS of -14,496 ps over 561 register-to-register
ends, and no failing port, SRAM or crossing path. Three quarters of the TNS
was the accumulator loop, and the worst end was the centring term
(``unslipped[3]`` to ``centre[1]``). The paths were 20 to 27 arcs deep,
mostly ripple chains of RVT and LVT full adders behind nets of 17 to 64
loads. The plan gives the table by part and cause. At FF alone the worst
hold slack was +9.0 ps.

Synthesis
---------

Both netlists were synthesized at 909 ps from the same sources, at 1.0's
effort and at high effort, which synthesis suggested for a miss of 4 %
(FLOW-044). Their estimates disagreed, so both were placed with the grade's
settings, six threads each, side by side.

=============================  =================  =================
figure                         effort of 1.0      high effort
=============================  =================  =================
synthesized cells              46,875             45,057
SLVT share, netlist            12.3 %             8.3 %
estimate (FLOW-040)            -38 ps             -59 ps
accumulator loops, estimate    -85 / -85 ps       -55 / -49 ps
placed cells                   49,789             48,177
worst setup slack, placed      -27.3 ps           -6.2 ps
TNS, placed                    -30.5 ps           -10.1 ps
SLVT share, placed             7.3 %              10.4 %
utilization, placed            56 %               55.6 %
=============================  =================  =================

The high-effort netlist places 21 ps better, with fewer cells, so it was
taken on (``GRADE_SYNTH_EFFORT = high``). Its worst placed paths end in the
centring term (``u_lo.u_tracker.difference[10]``, -6.2 ps). The medium-effort
layout was not taken further.

Layout
------

=============================  ============  ==============  ================
stage                          worst setup   TNS             other
=============================  ============  ==============  ================
placement (gate -30 ps)        -6.2 ps       -10.1 ps        SLVT 10.4 %
tree and repair (gate -15 ps)  +19.6 ps      0               456 hold buffers,
                                                             +10.0 ps min at SS
global route (gate -10 ps)     no failing    0               overflow 0,
                               end                           301 hold buffers
detailed route                                               0 violations
final, flow report, SS         +12.5 ps      0               hold +9.3 ps at SS
=============================  ============  ==============  ================

The flow's final report at SS gives these loop slacks.

===================  ===========  ===========
loop                 ``u_up``     ``u_lo``
===================  ===========  ===========
offset loop          +188.4 ps    +187.9 ps
slip select          +222.3 ps    +221.8 ps
phase loop           +98.7 ps     +77.5 ps
accumulator loop     +24.7 ps     +15.5 ps
===================  ===========  ===========

The routed layout has 49,389 cells (RVT 33,501, LVT 11,833, SLVT 4,055), an
SLVT share of 8.2 %, and 56.2 % utilization. The clk_rd registers see 256.7
to 275.0 ps of insertion at SS (18.3 ps of skew, 11.4 ps at the port
registers), and the SRAM clocks arrive 66 ps ahead of the register mean. The
``scan_en`` tree has 321 cells in seven levels and a worst slew of 106.3 ps.
No ECO stage was needed, because the routed layout met every bar of
sign-off.

Sign-off
--------

``signoff run signoff/itic_1100.toml --only slack,electrical,clocks,sdc``
passed first, with +21.8 ps of setup at SS and +9.1 ps of hold at FF. The
whole run with ``--record`` then wrote the grade's figures under
``itic_1100`` in ``runs/signoff.csv`` and ended in SIGNOFF FAIL: 26 checks
passed, and bench, coverage, mutants and gatesim failed on two testbench
runs, rdreset and fabreset. Everything that judges the layout passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  bench        14 of 16 items passed
            fail run/test=rdreset: BENCH FAIL, after: MISMATCH at 3688.4 ns: trial 0 (1 cycles,
            phase 0,   no request) EVENTS before the reset: read 00c gave 00020002 ...
            expected 00030003
            fail run/test=fabreset: BENCH FAIL ...
    SIGNOFF FAIL itic_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

==============================  ============  ============
figure                          1.1           grade-1
==============================  ============  ============
read clock period               1.000 ns      0.909 ns
setup slack, SS                 +24.6 ps      +21.8 ps
hold slack, FF                  +6.9 ps       +9.1 ps
static IR drop, VDD             1.16 %        1.20 %
power, workload (estimate)      60.88 mW      64.53 mW
synthesized cells               46,927        45,057
cell area                       8,616.7 um2   8,599.5 um2
samples per ns                  4.0           4.40
==============================  ============  ============

Power is 6.0 % above 1.1's for 10 % more clock, because the high-effort
netlist is smaller. It and the drop rest on the SRAM's typical-only view,
so they are estimates.

The testbench at 0.909 ns
-------------------------

Sign-off plays the locked testbench at the grade's read period, with HCLK
at 4 ns. Two runs then fail, although the RTL is release 1.1's, which passes
all twelve at 1.0 ns. A copy of the bench with a probe on the frame control
(built outside the project, not committed) shows why:

* rdreset: ``run_frame`` pushes a frame, waits until the stream is played
  and then polls STATUS.ACTIVE until it reads 0. It does not wait to see
  ACTIVE rise first. At 0.909 ns the first poll lands before the frame's
  ACTIVE has crossed into the fabric domain, so the task returns with the
  frame still active, and the next frame's sync arrives 33 ns after the
  last one, in an active frame. The design misses that sync, as the
  specification says (Frame end), and EVENTS counts two frames of three.
* fabreset: the bench plans its fabric reset against a frame by the case
  file's read cycles. At 0.909 ns the frame has ended 21 ns before the write
  that expects ACTIVE, so the write that should be refused gets OKAY, and
  the 12 checks that follow differ.

Both depend on the phase of the two clocks, not on speed: the same binary
fails rdreset at 0.909 and 0.92 ns and passes it at 0.93, 0.95, 0.98 and
1.0 ns, and fails fabreset at 0.909, 0.92 and 0.98 ns and passes it at 0.93,
0.95 and 1.0 ns. The RTL simulation has no delays. The testbench is locked
for this release, so the two runs and the checks that replay them stand in
``tb/pending`` under ``itic_1100``. What stands in for them is release 1.1's
sign-off, which passes every run, coverage and mutants on the same RTL at
1.0 ns, together with the grade's equivalence of its synthesized, placed and
routed netlists to that RTL (sign-off's equiv and ``make own-checks-1100``).
The fix belongs in the testbench: ``run_frame`` should wait for ACTIVE to
read 1 before it polls for 0, and the fabric-reset case should time its
write from the frame's start as seen on STATUS.

The grade's own checks (``make own-checks-1100``) all passed: the loop
slacks and their failing copy, the four-state run on the release 1.1 RTL,
the layout check and its failing copy, the SLVT share (placed at 25 %, final
at 35 %) and its failing copy, the clock report, the scan shift through all
eight chains and its failing copies, the view checks and their failing copy,
the LEF against 1.0's (equal byte for byte), and the equivalence of the
synthesized, placed and routed netlists with the release 1.1 RTL. The first
pass of the placed-netlist proof stopped on a rule that named no database
(``/3_place.odb``), because the layout rules were read after the synthesis
rules. That order was swapped, and the proof then passed.

What was not checked
--------------------

The medium-effort netlist was placed only, so it is not known how it would
have ended after the tree and routing. The SRAM slacks, power and IR drop
rest on the SRAM's typical-only view, so they are estimates.
