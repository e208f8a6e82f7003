Phase runs 1: both testbenches with HCLK drifting
=================================================

Commit 5eff31c. ``make phase-runs`` and ``make eco-phase-runs`` play the
twelve runs of the testbench of release 1.0 and of release 1.1 (which release
1.2 shares) at clk_rd periods of 1.0 and 0.909 ns and at HCLK start phases of
0.37, 1.11, 2.62 and 3.88 ns, 96 runs per testbench, with HCLK at 4.002 ns
(:doc:`../doc/verification`, Clocks).

Before and after
----------------

The first matrix was played with HCLK already drifting (then 4.001 ns) but
with the two races of the testbench unmended. Every run passed at 1.0 ns,
and rdreset and fabreset failed at 0.909 ns at every start phase, so the
phase target failed as it must:

======================  ===========================  ================================
run at 0.909 ns         before (4 phases)            after (4 phases)
======================  ===========================  ================================
rdreset                 FAIL, 282 to 288             PASS, 79,316 to 79,474 compares
                        mismatches, 21 problems
fabreset                FAIL, 12 mismatches          PASS, 32,847 to 32,848 compares
the other ten           PASS                         PASS
phase target            88 of 96 passed              96 of 96 passed
======================  ===========================  ================================

After the fixes of R1, R2 and T1 to T7 (:doc:`../doc/design_review`,
Testbench clocks), both testbenches passed 96 of 96 (build/tb-p/phase4,
build/tb-pe/phase4 on the machine). No run failed for a reason in the
design, so ``tb/pending`` is empty.

The start-up check of T6 was seen failing on a period that divides HCLK::

    +period_ns=1.0005: PROBLEM HCLK at 4.0020 ns leaves 49 of 50 phases of a 1.000 ns read cycle unvisited in 4,000 cycles
    +period_ns=2.001:  PROBLEM HCLK at 4.0020 ns leaves 49 of 50 phases of a 2.001 ns read cycle unvisited in 4,000 cycles

Compares
--------

Compares per run at the sign-off phase (0.37 ns), against sign-off's bench
check of run clean-4 (commit f85d7f4, HCLK at exactly 4 ns). The lowest
count over the four phases is given where it differs.

=========  ===========  =================  ==============  =================  ==============
run        1.0, before  1.0, now           1.1, before     1.1, now           1.1 at 0.909,
                                                                              before / now
=========  ===========  =================  ==============  =================  ==============
ahb        4,361        4,376 (4,375)      4,441           4,456 (4,455)      4,773 / 4,803
edges      3,244        3,244              23,498          33,660             20,556 / 33,353
fabreset   32,718       32,774 (32,770)    34,445          34,539 (34,527)    69,660 / 34,643
gaps       13,966       13,966             13,967          13,967             13,967 / 13,967
handshake  143,617      155,747 (155,581)  143,617         155,747 (155,581)  151,393 / 165,868
histmax    3,384        3,384              3,385           3,385              3,385 / 3,385
impulse    1,032        1,032              1,033           1,033              1,033 / 1,033
rdreset    68,972       73,826 (73,746)    71,283          76,168             67,589 / 81,802
reconfig   4,809        4,809              4,812           4,812              4,812 / 4,812
roles      2,949        2,949              2,951           2,951              2,951 / 2,951
runcycle   6,362        6,362              6,363           6,363              6,363 / 6,363
workload   30,960       30,960             30,961          30,961             30,961 / 30,961
=========  ===========  =================  ==============  =================  ==============

Every run makes at least as many compares as before, but one. fabreset of
the grade counted 69,660 before because it failed: after the race it polled
ACTIVE 4,000 times while the directed check compared every read cycle. The
same run passes now with 34,643, and at 1.0 ns it went from 34,445 to 34,539.
The directed runs compare every output cycle, so their counts also follow
how long the run waits.

Time
----

The twelve runs of one setting took 2.7 to 2.8 s of CPU on the testbench of
1.0 and 3.7 to 4.9 s on that of 1.1, the longest run being handshake at 1.0
to 1.7 s, against sign-off's 40 s for the twelve together. With six runs side
by side, a matrix of 96 takes about 10 s; each testbench build takes about 7
minutes at four jobs.

Not checked here
----------------

The phase runs play the RTL only. The gate-level runs, coverage and mutants
play each run once, at the sign-off phase, in the sign-off runs.
