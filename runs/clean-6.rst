Clean release build of releases 1.0, 1.1 and 1.2 (run clean-6)
===============================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=5`` was started at 05:11 from a fresh clone of commit
0dd142e, whose ``build/`` was a link to a new, empty folder. It built the
layout and hand-off views of 1.0, the scan netlist, the ECO and hand-off
views of 1.1 and the layout and hand-off views of the 1.2 grade in 10
minutes, then ran the three sign-off runs with the release bars side by
side, five threads each, and the own checks of the three layouts. It ended
at 08:25 with exit status 0, after 3 hours and 14 minutes.

From 06:23 the record run of itic_1100 shared the machine, and from 07:15
and 07:36 those of itic and itic_eco1 (``signoff run --record`` in the
working tree, at nice 5). At 07:38, with under 5 GB of memory left while the
planted faults of the release runs built their testbenches, a memory guard
(a shell loop outside the repository) stopped the three record runs; the
release runs went on. The record runs were
started again from 07:52 (section Record runs below).

Rebuilt files
-------------

=========================================  ====================  =========================
file                                       sha256 (first 16)     equal to
=========================================  ====================  =========================
1.0 netlist, ``build/syn/itic.synth.v``    ``98315abd426557a1``  route-12, clean-1 to -5
1.0 final DEF, ``build/pnr/final.def``     ``287f13645417f794``  route-12, clean-1 to -5
1.1 netlist, ``build/eco/syn/...``         ``312d29f09fe4777a``  eco1-1, clean-2 to -5
1.1 final DEF, ``build/eco/pnr/...``       ``3842374ba9be1adf``  eco1-1, clean-2 to -5
1.2 netlist, ``build/g1100/syn/...``       ``12a6b73b117267a6``  grade-1, clean-4, clean-5
1.2 final DEF, ``build/g1100/pnr/...``     ``b6bc659712757b30``  grade-1, clean-4, clean-5
=========================================  ====================  =========================

Own checks
----------

Every own check of the three layouts passed in the same command
(``own-checks: all passed``, ``own-checks-eco1: all passed``,
``own-checks-1100: all passed``), among them the phase runs of both
testbenches (``phase-runs: 96 of 96 passed`` twice, ``runs/phases-2.rst``),
the four-state run, the SRAM read check and each failing copy.

Sign-off
--------

=========================  ================  ===================================================
configuration              verdict           checks
=========================  ================  ===================================================
``signoff/itic.toml``      SIGNOFF PASS      30 passed; faults 12 of 12 (``rate_wraps`` among
                                             them), record 18 of 18; ended 07:40
``itic_eco1.toml``         SIGNOFF PASS      31 passed; frozen 7 of 7, goals 8 of 8, faults 3
                                             of 3, record 18 of 18; ended 08:25
``itic_1100.toml``         SIGNOFF PASS      31 passed; frozen 4 of 4, goals 5 of 5, faults 1
                                             of 1, record 19 of 19; ended 07:24
=========================  ================  ===================================================

Each report.json says ``"release": true`` and version 1.6d. The verdict
lines are in ``runs/signoff-clean-6.txt``.

=================================  ===============  ===============  ===============
figure (sign-off, clean-6)         1.0              1.1              1.2
=================================  ===============  ===============  ===============
line / branch coverage             98.78 / 97.80 %  99.03 / 98.37 %  99.03 / 98.37 %
mutants, all / control             30/30, 20/20     30/30, 20/20     30/30, 20/20
setup slack SS / hold slack FF     +24.8 / +6.8 ps  +24.6 / +6.9 ps  +21.8 / +9.1 ps
power, workload (estimate)         60.85 mW         60.88 mW         64.58 mW
=================================  ===============  ===============  ===============

The coverage of 1.0 is that of the clip case's change (T8 in
``doc/design_review.rst``), and equals what ``signoff run --only coverage``
gave on it before the run: 810 of 820 lines and 355 of 363 branches.

Record runs
-----------

First attempt. The record runs of the three configurations on commit
0dd142e (``signoff run NAME.toml -j 3 --record``, at nice 5, in the working
tree) were started again at 07:52 (itic, itic_1100) and 08:05 (itic_eco1),
and stopped by hand at 09:57, before they ended, so that the work could land
within the session. By then every check they had reached had passed.

Second attempt, on commit 7a71786 (the testbench, cases and configurations
of 0dd142e), alone on the machine: ``signoff run NAME.toml -j 4 --record``
for the three side by side from 11:31.

* itic_eco1: SIGNOFF PASS, 30 passed (rtl 7 of 7, faults 3 of 3, mutants,
  coverage, bench 16 of 16, gatesim 24 of 24); it wrote its 16 figures.
* itic: SIGNOFF FAIL, 28 passed, failed rtl (5 of 6 items: 720 of 10,033
  registers' next states differ, 1,204 registers of each side unpaired,
  ``u_out.sum[*]`` of the RTL against ``u_lo.u_fir.partial[*]`` of the
  netlist). itic_1100: SIGNOFF FAIL, 29 passed, failed rtl alike (736 of
  10,065 registers, 1,204 unpaired).
* The check's folder showed why. Its first comparison ran from 11:33 to
  12:40 (itic) and from 11:35 to 13:36 (itic_1100). The check then read the
  RTL a second time, optimised, and ran its SAT sweep at 100 conflicts
  (``&fraig -x -C 100``) where every passing run, clean-6's included, ran it
  at 3,000; that second comparison paired the registers wrongly.
* ``signoff run signoff/itic.toml --only rtl -j 3`` in the same tree and
  build folder from 13:00, beside the record runs' later checks, passed 7 of
  7 items in 527 s at 3,000 conflicts, with the same 1,453 points resting on
  random cycles as clean-6.
* Both fails wrote their figures to ``runs/signoff.csv`` all the same (only
  itic_1100's power estimate moved, by 0.05 mW); those rows were not kept.

The three configurations now set ``patience = 3``, which multiplies every
tool time-out of a run (commit abee398); no bar or item changes.

Third attempt, on commit abee398, from 13:50, beside the end of itic_eco1's
second attempt: ``signoff run NAME.toml -j 4 --record`` for itic and
itic_1100.

* itic: SIGNOFF PASS, 29 passed (rtl 7 of 7 at 3,000 conflicts after 84
  minutes, faults 12 of 12, mutants, coverage, bench, gatesim); it wrote its
  16 figures, equal to the rows of 5eff31c.
* itic_1100: SIGNOFF PASS, 30 passed (rtl 7 of 7 after 148 minutes,
  faults 1 of 1), ended at 16:24; it wrote its 17 figures, equal to
  grade-1's rows but the power estimate, 64.5754 mW against 64.5302.

``runs/signoff-record-6.txt`` holds the verdict lines of the three.
