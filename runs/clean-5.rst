Clean release build of releases 1.0, 1.1 and 1.2 (run clean-5)
===============================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=5`` was started at 01:38 from a fresh clone of commit
51210ad, whose ``build/`` was a link to a new, empty folder. It built the
layout and hand-off views of 1.0, the scan netlist, the ECO and hand-off
views of 1.1 and the layout and hand-off views of the 1.2 grade in 9 minutes,
then started the three sign-off runs with the release bars side by side,
five threads each, and the own checks of the three layouts.

The record runs of commit 5eff31c (``signoff run --record`` of the three
configurations, five threads each) were still running beside it. At 01:51
the kernel's out-of-memory killer stopped the largest processes, which were
the sign-off processes of itic_1100 in both (5.5 GB each): six sign-off
runs of 4 to 5.5 GB each and the own checks beside them had used the
machine's 47 GB. The run of itic_1100
was started again by hand at 02:54 in the same clone and build folder, with
the command that ``make signoff`` gives it (``signoff run
signoff/itic_1100.toml -j 5 --release``, out folder
``build/signoff/itic_1100-rerun``). The record of itic_1100 was not run
again, so its rows in ``runs/signoff.csv`` stay those of grade-1.

Rebuilt files
-------------

=========================================  ====================  =========================
file                                       sha256 (first 16)     equal to
=========================================  ====================  =========================
1.0 netlist, ``build/syn/itic.synth.v``    ``98315abd426557a1``  route-12, clean-1 to -4
1.0 final DEF, ``build/pnr/final.def``     ``287f13645417f794``  route-12, clean-1 to -4
1.1 netlist, ``build/eco/syn/...``         ``312d29f09fe4777a``  eco1-1, clean-2 to -4
1.1 final DEF, ``build/eco/pnr/...``       ``3842374ba9be1adf``  eco1-1, clean-2 to -4
1.2 netlist, ``build/g1100/syn/...``       ``12a6b73b117267a6``  grade-1, clean-4
1.2 final DEF, ``build/g1100/pnr/...``     ``b6bc659712757b30``  grade-1, clean-4
=========================================  ====================  =========================

The constraints are now one common file with the period set per grade, and
the layouts came out unchanged.

Own checks
----------

Every own check of the three layouts passed, among them the phase runs
(``make phase-runs`` and ``make eco-phase-runs``, 96 of 96 each), the
four-state run, the SRAM read check and each failing copy.

Sign-off
--------

=========================  ================  ===================================================
configuration              verdict           checks
=========================  ================  ===================================================
``signoff/itic.toml``      SIGNOFF PASS      30 passed; faults 11 of 11 (prefetch_stuck_recopy
                                             among them), record 18 of 18
``itic_eco1.toml``         not ended         every check it reached passed; still in its
                                             planted faults at the commit
``itic_1100.toml``         stopped           by the out-of-memory killer at 01:51 after 6 checks,
                                             all passed
``itic_1100.toml``, again  not ended         started 02:54; 20 checks passed, none failed,
                                             at the commit
=========================  ================  ===================================================

Each report.json that was written says ``"release": true``. The verdict lines
are in ``runs/signoff-clean-5.txt``.

Record runs
-----------

=========================  ================  ===================================================
configuration              verdict           figures
=========================  ================  ===================================================
``signoff/itic.toml``      SIGNOFF PASS      29 passed; coverage 97.7 / 95.0 %, mutants 30 of 30
                                             and 20 of 20, faults 11 of 11
``itic_eco1.toml``         SIGNOFF PASS      30 passed; coverage 99.0 / 98.4 %, mutants 30 of 30
                                             and 20 of 20, faults 3 of 3
``itic_1100.toml``         stopped           by the out-of-memory killer after 19 checks, all
                                             passed
=========================  ================  ===================================================

The window's prefetch flag stuck at 1 (mutant 102) is caught by run
handshake in both. Of the recorded figures, only the power estimate moved,
by 0.4 uW.
