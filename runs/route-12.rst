Layout of the final RTL
=======================

The RTL changed after freeze for W1, W2 and W4 (``runs/w1-w2-frozen.rst``,
``doc/design_review.rst``), and the scan_en tree is now built by script
(``runs/scan-tree.rst``). Route-11 was the first layout with the run-drop
flag and ABORT, timed with ``signoff run --only slack,electrical,clocks,sdc``
(all passed, setup +28.7 ps at SS, hold +9.1 ps at FF). The window's
last-word fix came after it, so route-12 was built again from synthesis with
the same outline and flow, and signed off whole with ``--record``::

    PASS  faults       9 of 9 items passed, 1623 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole run took 82 minutes on 12 cores, with CI running beside it for
half an hour. Its verdict lines are in ``runs/signoff-route-12.txt``.

==============================  ====================  ====================
figure                          route-10              route-12
==============================  ====================  ====================
synthesized cells               45,828                45,466
placed cells                    51,056                49,799
utilization                     56.3 %                56.0 %
SLVT share (placed)             6.6 %                 4.2 %
setup, sign-off, SS             +27.7 ps              +24.8 ps
hold, sign-off, FF              +8.7 ps               +6.8 ps
setup / hold, flow              +18.1 / +9.1 ps       +16.5 / +9.4 ps
u_up / u_lo offset loop, flow   +242.8 / +210.8 ps    +256.2 / +241.6 ps
u_up / u_lo tap loop, flow      +27.7 / +41.0 ps      +27.0 / +32.8 ps
clk_rd port skew                10.5 ps               8.5 ps
scan_en worst slew, flow        not reported          92.2 ps
static IR drop                  1.14 %                1.16 %
power                           60.9 mW               60.9 mW
line / branch coverage          97.4 / 94.3 %         97.4 / 94.8 %
mutants, all / control          30/30, 19/20          100 %, 95 %
==============================  ====================  ====================

The loop slacks are the flow's own report at SS with its extracted
parasitics. Power and IR drop rest on the SRAM's typical-only view and its
stated 2.5 mW, so they are estimates. The mutants check still counts the
window's prefetch flag stuck at 1 as a survivor, which ``make sram-reads``
catches (fault ``prefetch_stuck``).
