Clean rebuild and release run
=============================

One ``make signoff SIGNOFF_FLAGS=--release`` was started at 20:34 from a
fresh clone of commit 0ba79c6, whose ``build/`` was a link to a new, empty
folder. The thread counts were those the Makefiles pin: 8 for synthesis and
layout, 12 for the sign-off run. It ran synthesis, the layout, the hand-off
views, the whole sign-off run with the release bars, and the project's own
checks, without ``--record``, so the record check compared the rebuilt
figures with ``runs/signoff.csv`` as route-12 wrote it::

    PASS  faults       9 of 9 items passed, 1034 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS itic: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The verdict lines are in ``runs/signoff-clean-1.txt``, and report.json gives
``release: true``. The whole command took 77 minutes 43 seconds and ended
with ``own-checks: all passed`` and exit status 0.

The netlist and the final DEF came out byte for byte equal to route-12's,
and of the 97 figures in the two reports only the RTL simulation time
differs (5.7 s and 5.1 s). The main ones:

==========================  ====================  ====================
figure                      route-12, --record    clean, --release
==========================  ====================  ====================
setup slack, SS             +24.8 ps              +24.8 ps
hold slack, FF              +6.8 ps               +6.8 ps
power                       60.85 mW              60.85 mW
static IR drop              1.163 %               1.163 %
placed cells                49,799                49,799
line / branch coverage      97.4 / 94.8 %         97.4 / 94.8 %
mutants, all / control      100 / 95 %            100 / 95 %
faults caught               9 of 9                9 of 9
==========================  ====================  ====================

Own checks
----------

``make own-checks`` ran after the sign-off run in the same command:

===================  ===============================================================
check                result
===================  ===============================================================
model-loop           PASS every loop figure within its bound (+41 / -41 net slips)
xcheck               BENCH PASS in four states
check-layout         every item PASS, utilization 53.78 % at the floorplan
check-layout-bad     the moved HWRITE pin failed the check, as it must
slvt-share           4.2 % SLVT, limit 35 %
clocks               scan_en tree of 318 buffers in 7 levels, worst slew 92.2 ps
scan-shift           all eight chains shifted in four states
scan-shift-bad       both broken copies of chain 3 failed
check-views          14 passed, 0 failed
check-views-bad      the swapped west pins failed the check, as they must
sram-reads           all twelve runs BENCH PASS with no read past the last captured word
===================  ===============================================================
