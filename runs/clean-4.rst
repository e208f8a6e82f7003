Clean release build of releases 1.0, 1.1 and 1.2 (run clean-4)
===============================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=5`` was started at 19:31 from a fresh clone of commit
f85d7f4, whose ``build/`` was a link to a new, empty folder. It built the
layout and hand-off views of 1.0, the scan netlist, the ECO and hand-off
views of 1.1 and the layout and hand-off views of the 1.2 grade in 12
minutes, then ran the three sign-off runs with the release bars side by
side, five threads each, and the own checks of the three layouts. It ended
after 82 minutes with exit status 2, because the run of the grade failed.

Rebuilt files
-------------

=========================================  ====================  =========================
file                                       sha256 (first 16)     equal to
=========================================  ====================  =========================
1.0 netlist, ``build/syn/itic.synth.v``    ``98315abd426557a1``  route-12, clean-1 to -3
1.0 final DEF, ``build/pnr/final.def``     ``287f13645417f794``  route-12, clean-1 to -3
1.1 netlist, ``build/eco/syn/...``         ``312d29f09fe4777a``  eco1-1, clean-2 and -3
1.1 final DEF, ``build/eco/pnr/...``       ``3842374ba9be1adf``  eco1-1, clean-2 and -3
1.2 netlist, ``build/g1100/syn/...``       ``12a6b73b117267a6``  grade-1
1.2 final DEF, ``build/g1100/pnr/...``     ``b6bc659712757b30``  grade-1
=========================================  ====================  =========================

Sign-off
--------

=========================  ================  ===================================================
configuration              verdict           checks
=========================  ================  ===================================================
``signoff/itic.toml``      SIGNOFF PASS      30 passed; faults 10 of 10, record 18 of 18
``itic_eco1.toml``         SIGNOFF PASS      31 passed; frozen 7 of 7, goals 8 of 8, faults 1
                                             of 1, record 18 of 18
``itic_1100.toml``         SIGNOFF FAIL      27 passed, frozen 4 of 4, goals 5 of 5, faults 1
                                             of 1 and record 19 of 19 among them; failed:
                                             bench, coverage, mutants, gatesim
=========================  ================  ===================================================

Each report.json says ``"release": true``, from signoff 1.6d. The verdict
lines are in ``runs/signoff-clean-4.txt``. The grade's four failed checks are
the testbench runs rdreset and fabreset at 0.909 ns and the checks that
replay them, which ``tb/pending`` lists (``runs/grade-1.rst``). The release
bars take no pending row, so they fail the grade. Without ``--release`` the
same rows make those four checks OPEN, as a run of the four alone on the
grade-1 layout showed.

==============================  ==============  ==============  ==============
figure                          1.0             1.1             1.2
==============================  ==============  ==============  ==============
read clock                      1.000 ns        1.000 ns        0.909 ns
setup slack, SS, func           +24.8 ps        +24.6 ps        +21.8 ps
hold slack, FF, func            +6.8 ps         +6.9 ps         +9.1 ps
static IR drop, VDD             1.163 %         1.163 %         1.198 %
power (estimate)                60.85 mW        60.88 mW        64.53 mW
clk_rd port skew, SS            8.4 ps          14.6 ps         6.7 ps
samples per ns                  4.0             4.0             4.40
==============================  ==============  ==============  ==============

Every figure of the three reports equals the figure of the same name in
``runs/signoff.csv``, as the record check of each says.

Own checks
----------

Every own check of the three layouts passed in the same command
(``own-checks: all passed``, ``own-checks-eco1: all passed``,
``own-checks-1100: all passed``), the grade's LEF equal to 1.0's among them.
