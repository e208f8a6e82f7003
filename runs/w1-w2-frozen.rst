W1 and W2 on the frozen RTL
===========================

The two directed runs that cover W1 and W2, ``runpair`` and ``abort``, were
written from the interface before the RTL was changed, and were first run
with the final testbench on the frozen RTL (commit e0c9ea9). Both fail there,
and both pass on the changed RTL with the other twelve runs. They have
since become the two parts of run ``handshake``, because sign-off allows
twelve runs.

runpair
-------

The run writes CTRL = 0 and then CTRL with RUN = 1 and ROLE_RESTART or
TAP_CLEAR with the sync following 0 to 35 clk_rd cycles later, and checks
from the snapshot and EVENTS that the second write acts before the next
frame. On the frozen RTL the pairs at leads 8 to 10, where the sync starts a
frame just before the read domain sees RUN = 0, keep the old copy::

    MISMATCH at 10224.4 ns: CTRL 7 lead 8: UP_TAP0..2 ffffffef fffffffc 00000007 after the pair, were ffffffef fffffffc 00000007, TAP_CLEAR 1
    MISMATCH at 10560.4 ns: CTRL 7 lead 8: next frame shows UP_STATE 00000000 LO_STATE 00000000 (entry 2), expected entry 0
    MISMATCH at 92712.4 ns: CTRL 5 lead 10: next frame shows UP_STATE 00060000 LO_STATE 00040000 (entry 1), expected entry 2
    itic_tb: runpair CTRL 7: 8 refused, 13 without a frame, 12 with a frame on the new copy, 3 with a frame on entry 1

The same sweep with RUN = 0 alone shows H2 of the review: a sync in the
first cycle with the synchronized RUN at 0 starts a frame, and frames keep
starting::

    MISMATCH at 124112.4 ns: RUN 0 alone, lead 10: ACTIVE after a second sync: read 008 gave 00000009 with 0 wait state(s), OKAY, expected 00000000 (mask 00000001) with OKAY and no wait state
    itic_tb: run runpair, 132213 comparisons, 208 mismatches, 0 problems
    BENCH FAIL

abort
-----

The run stops the decisions of a frame in mid-traffic and writes
CTRL = 0x8. The frozen RTL ignores bit 3, so the frame never ends and the
groups after the abort are still canceled::

    MISMATCH at 1033.2 ns: read cycle 1033: smp_out_data 8062aff5, expected the input 9831c61e of cycle 1026
    MISMATCH at 3020.4 ns: mid-frame: ACTIVE still 1 2000.0 ns after ABORT was written (STATUS 00000001)
    itic_tb: abort: the frame never ended, so the rest of the run is skipped
    BENCH FAIL

After the change
----------------

With the run-drop flag, ABORT, the review's fixes H1 to H5 and the window's
last-word fix (W4), ``make bench`` passed all 14 runs of that time. The SRAM read check,
added for W3, failed fabreset and rdreset_sweep before the W4 fix::

    MISMATCH at 197.0 ns: read cycle 197: set 0 bank 0 address 01 (we 0) reads word 1, past the last word captured into the set (0)
