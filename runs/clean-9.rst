Clean release build with snapshot requests held after a fabric reset (run clean-9)
==================================================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=5`` was started at 08:09 from a fresh clone of commit
945fa1c, whose ``build/`` was a link to a new, empty folder. It built the
layouts and hand-off views of the three releases, ran the three sign-off
runs with the release bars side by side, five threads each, and the own
checks of the three layouts. The sign-off run of itic_1100 ended with
SIGNOFF PASS at 12:36; those of itic and itic_eco1 were in their planted
faults when the session's time ran out, which ended them. This record gives
their state then; the verdict lines are in ``runs/signoff-clean-9.txt``.

Rebuilt files
-------------

=========================================  ====================  =========================
file                                       sha256 (first 16)     equal to
=========================================  ====================  =========================
1.0 netlist, ``build/syn/itic.synth.v``    ``98315abd426557a1``  route-12, clean-1 to -8
1.0 final DEF, ``build/pnr/final.def``     ``287f13645417f794``  route-12, clean-1 to -8
1.1 netlist, ``build/eco/syn/...``         ``312d29f09fe4777a``  eco1-1, clean-2 to -8
1.1 final DEF, ``build/eco/pnr/...``       ``3842374ba9be1adf``  eco1-1, clean-2 to -8
1.2 netlist, ``build/g1100/syn/...``       ``ea534f093be36607``  grade-3
1.2 final DEF, ``build/g1100/pnr/...``     ``15940832b74ea030``  grade-3
=========================================  ====================  =========================

Own checks
----------

Every own check of the three layouts passed in the same command
(``own-checks: all passed``, ``own-checks-eco1: all passed``,
``own-checks-1100: all passed``), among them the phase runs of the three
testbenches (``phase-runs: 96 of 96 passed`` three times, the grade's with
the ``resetcross`` trials, the new SNAP-after-fabric-reset group included,
in its ``rdreset`` run), the four-state runs, the SRAM read check, the
proofs of the grade's three netlists, ``make g1100-reset-skew`` (32 trials
at 1.0 and at 0.909 ns, 0 mismatches) and each failing copy.

Sign-off
--------

=========================  ===================================================
configuration              state
=========================  ===================================================
``signoff/itic.toml``      28 passed (among them bench, coverage, mutants,
                           gatesim, rtl 7 of 7, power, drc, lvs, goals 4 of
                           4); ended in its planted faults, no verdict
``itic_eco1.toml``         29 passed (frozen 7 of 7, goals 8 of 8, bench,
                           mutants, gatesim, rtl 7 of 7 in 7,263 s); ended
                           in its planted faults, no verdict
``itic_1100.toml``         SIGNOFF PASS, 31 passed (design 14 of 14,
                           crossings 9 of 9, frozen 4 of 4, slack 42 of 42,
                           bench with the ``resetcross`` trials, gatesim,
                           rtl, mutants, faults 1 of 1, record 19 of 19);
                           ended 12:36
=========================  ===================================================

The rtl check of itic_eco1, which failed under the same load in clean-8,
passed all 7 items here, on the same netlist. Its 'tool:' row was then
taken out of ``tb/pending``.

The report.json of itic_1100 says ``"release": true`` and version 1.6d,
with setup +23.4 ps at SS, hold +8.7 ps at FF, port skew 8.1 ps, clock
register skew 18.5 ps, drop 1.21 %, power 64.91 mW (estimate), 50,898
placed cells, coverage 99.06 % of lines and 98.39 % of branches, mutants 29
of 30 caught (control 20 of 20).

The survivor of 1.2's mutants check is mutant 3 of the whole-design draw,
``u_regs.snap_apart`` held at 1. The mutants check passed with it (its bar
is 26 of 30). Why no run of the testbench can catch it at the block's clock
ratios, and what was run to try, is in ``doc/verification.rst``
(Read-reset crossings).
