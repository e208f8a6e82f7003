Phase runs 2: both testbenches with the clip case
=================================================

Commit 0dd142e, in the fresh clone of release run clean-6 (``make signoff``
runs ``make phase-runs`` and ``make eco-phase-runs`` among its own checks).
Each plays the twelve runs of its testbench at clk_rd periods of 1.0 and
0.909 ns and at HCLK start phases of 0.37, 1.11, 2.62 and 3.88 ns, with HCLK
at 4.002 ns (:doc:`../doc/verification`, Clocks). The testbench of release
1.0 differs from that of ``runs/phases-1.rst`` (commit 5eff31c) only in its
``edges`` run, which now plays the ``clip`` case after ``edges``; that of
release 1.1, which release 1.2 shares, plays it before its saturate cases.

Verdicts
--------

Both printed ``phase-runs: 96 of 96 passed``. No run failed, so
``tb/pending`` stays empty.

Compares
--------

Compares per run at the sign-off phase (0.37 ns), taken from the 192 logs of
the two targets; the lowest count over the four phases is given in brackets
where it differs.

=========  =================  =================  =================  =================
run        1.0 at 1.0 ns      1.0 at 0.909 ns    1.1 at 1.0 ns      1.1 at 0.909 ns
=========  =================  =================  =================  =================
ahb        4,376 (4,375)      4,720              4,456 (4,455)      4,803
edges      12,083             12,083             46,560 (42,510)    44,578 (42,195)
fabreset   32,774 (32,770)    32,848 (32,847)    34,539 (34,527)    34,643 (34,642)
gaps       13,966             13,966             13,967             13,967
handshake  155,747 (155,581)  165,868 (165,770)  155,747 (155,581)  165,868 (165,770)
histmax    3,384              3,384              3,385              3,385
impulse    1,032              1,032              1,033              1,033
rdreset    73,826 (73,746)    79,316             76,168             81,802 (81,654)
reconfig   4,809              4,809              4,812              4,812
roles      2,949              2,949              2,951              2,951
runcycle   6,362              6,362              6,363              6,363
workload   30,960             30,960             30,961             30,961
=========  =================  =================  =================  =================

Against ``runs/phases-1.rst``, only ``edges`` changed: 3,244 to 12,083 on
1.0, and 33,660 to 46,560 on 1.1 at 1.0 ns (33,353 to 44,578 at 0.909 ns).
Every other count is the same. The count of 1.1's ``edges`` now varies by up
to 4,050 over the four start phases, where ``runs/phases-1.rst`` showed none
at 1.0 ns; the cause was not traced. Its directed parts (the snapshot sweep
and the abort count) run after the cases and compare every output cycle
while they wait.
