Clean release build with the repaired crossings of 1.2 (run clean-8)
====================================================================

One ``make signoff SIGNOFF_FLAGS=--release PNR_THREADS=8 SYNTH_THREADS=8
SIGNOFF_THREADS=5`` was started at 01:37 from a fresh clone of commit
768a3e1, whose ``build/`` was a link to a new, empty folder, with nothing
else running on the machine but one build of the grade's testbench in
another tree until 02:12. It built the layouts and hand-off views of the
three releases, ran the three sign-off runs with the release bars side by
side, five threads each, and the own checks of the three layouts. The sign-off run of itic_1100 ended
with SIGNOFF PASS at 04:53; those of itic and itic_eco1 had not ended when
the session's time ran out, and this record gives their state at the
commit.

Run clean-7, the same command on commit 879a63f from 01:05, was stopped at
01:37: the design check of itic_1100 failed, because the grade's bench then
had a thirteenth run and sign-off allows twelve (``runs/grade-2.rst``).

Rebuilt files
-------------

=========================================  ====================  =========================
file                                       sha256 (first 16)     equal to
=========================================  ====================  =========================
1.0 netlist, ``build/syn/itic.synth.v``    ``98315abd426557a1``  route-12, clean-1 to -6
1.0 final DEF, ``build/pnr/final.def``     ``287f13645417f794``  route-12, clean-1 to -6
1.1 netlist, ``build/eco/syn/...``         ``312d29f09fe4777a``  eco1-1, clean-2 to -6
1.1 final DEF, ``build/eco/pnr/...``       ``3842374ba9be1adf``  eco1-1, clean-2 to -6
1.2 netlist, ``build/g1100/syn/...``       ``2f9db8bfd8ea6201``  grade-2
1.2 final DEF, ``build/g1100/pnr/...``     ``3694979c006210e3``  grade-2
=========================================  ====================  =========================

Own checks
----------

Every own check of the three layouts passed in the same command
(``own-checks: all passed``, ``own-checks-eco1: all passed``,
``own-checks-1100: all passed``), among them the phase runs of the three
testbenches (``phase-runs: 96 of 96 passed`` three times, the grade's with
the ``resetcross`` trials in its ``rdreset`` run), the four-state runs, the
SRAM read check, the proofs of the grade's three netlists, ``make
g1100-reset-skew`` and each failing copy.

Sign-off
--------

The three sign-off runs started at 01:47. At 04:55 they stood as follows:

=========================  ===================================================
configuration              state
=========================  ===================================================
``signoff/itic.toml``      28 passed (among them bench, coverage, mutants,
                           gatesim, rtl, power, drc, lvs, goals); faults and
                           record running
``itic_eco1.toml``         28 passed (frozen 7 of 7, goals 8 of 8, bench,
                           mutants, gatesim); rtl failed; faults and record
                           running
``itic_1100.toml``         SIGNOFF PASS, 31 passed (design 14 of 14,
                           crossings 9 of 9, frozen 4 of 4, slack 42 of 42,
                           bench with the ``resetcross`` trials, gatesim, rtl,
                           mutants, faults 1 of 1, record 19 of 19); ended
                           04:53
=========================  ===================================================

The rtl check of itic_eco1 failed after 10,068 s as it did in the record
runs of clean-6 under the same load::

    FAIL  rtl          5 of 6 items passed, 10068 s
            fail registers: 736 of 10065 registers' next states differ from the RTL ...
            note: 1204 registers of the RTL have no partner: u_out.sum[70], ...

The netlist is byte for byte eco1-1's, which passed this check in clean-3
to clean-6, and ``make eco1-check``, the own proof of the routed ECO
netlist against the patched RTL, passed in this run. The item is listed in
``tb/pending`` as a 'tool:' row.

Most of the remaining time went into the C++ builds of the gate-level
simulations, each about 40 to 50 minutes of one core's time beside the
others.

The report.json of itic_1100 says ``"release": true`` and version 1.6d,
with setup +18.4 ps at SS, hold +7.4 ps at FF, port skew 6.7 ps, drop
1.20 %, power 64.59 mW (estimate), 49,392 placed cells, coverage 99.06 %
of lines and 98.39 % of branches, and all mutants caught (30 and 20). The
verdict lines so far are in ``runs/signoff-clean-8.txt``.
