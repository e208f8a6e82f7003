Banjul-ITIC verification
========================

The testbench (``tb/itic_tb.sv``) drives the block from case files that the
reference model writes into ``tests/cases/``, and compares every output bit in
every cycle. Directed runs for resets and the AHB-Lite slave are written in the
testbench itself from :doc:`interface`.

Case files
----------

A case file is plain text, one command per line. Lines that begin with ``#``
are comments; the first of them names the generator command and the seeds.
All numbers are hexadecimal.

===========================  ====================================================================
line                         action of the testbench
===========================  ====================================================================
``C addr data``              AHB-Lite write of data to addr; OKAY expected
``E addr data``              AHB-Lite write; ERROR expected
``Q addr data``              AHB-Lite read; data expected
``N``                        request a snapshot, poll STATUS until SNAP_BUSY is 0, expect
                             SNAP_VALID 1
``W n``                      n clk_rd cycles with every stream valid 0; smp_out_valid 0 expected
``K n``                      rst_rd_n low for n cycles; the next n+2 ``S`` lines run during and
                             after it as the spec's read-domain reset timing says
``S v s smp ev err dv dec``  one clk_rd cycle: drive smp_in_valid v, smp_in_sync s,
``ov out``                   smp_in_data smp, err_in_valid ev, err_in_data err,
                             dec_in_valid dv, dec_in_data dec; expect
                             smp_out_valid ov and, when ov is 1, smp_out_data out
===========================  ====================================================================

``C``, ``E``, ``Q`` and ``N`` lines stand only where the read domain is idle
(no frame active); the testbench holds every stream valid at 0 while it runs
them, and the ``W`` line after a RUN write gives the read domain time to copy
the configuration and prefetch (at least 16 cycles).

A fabric command with the prefix ``B`` (for example ``B C 004 00000001``)
is started in the background: the testbench goes on with the following ``S``
lines while the command runs on HCLK, and checks its response when it ends.
``A`` polls STATUS until ACTIVE reads 0; as ``B A`` it polls in the
background. A background command waits for the one before it to end.

Every ``S`` line has all ten fields. Numbers carry no leading zeros, and the
data field of a stream whose valid is 0 is written 0 (the testbench may drive
any value there). Runs of idle cycles with nothing expected are written as
``W`` lines.

Every case starts from both resets, with every register at its reset value.
The second comment line names the case, its seed and the NTAPS that the file
was generated for, which must match the RTL. The files are written by
``make cases`` (``model/gen_cases.py``), which plays each file back into a
fresh model and fails on any difference. The errors are closed loop: each is
sat_8(y - y_ideal) of the model's own output ERR_LAG cycles earlier, y_ideal
being the noiseless 1 + 2D + D^2 response of the true bits, and the decisions
are the true bits of the output DEC_LAG cycles earlier. Noise is 2 sample
units, and the upper neighbour drifts at +0.1 % and the lower at -0.1 % unless
the table says otherwise.

=============  =======================================================================  =======
case           what it covers                                                           S lines
=============  =======================================================================  =======
workload       three frames of 10,240 groups through the reset role table (capture      30,801
               only, upper side, both sides), ERR_LAG 12, DEC_LAG 20, each sync at
               the first cycle the block accepts it; snapshot of both sides and
               EVENTS at the end
gaps           three frames of 3,072 groups at about 2/3 zone rate (runs of 2 to 6      13,527
               groups, then 1 to 3 idle cycles), drift +-0.2 %; slips fall on
               groups and on the first, second and third cycle of a gap
edges          FRAME_LEN 1,001 (not a multiple of 16), drift +-0.3 %, so both ends of   3,084
               every frame are masked and the window runs past the captured frame
impulse        two frames of 256 groups without errors, a RUN cycle with TAP_CLEAR,     849
               then a frame with both sides whose errors are all 0 except the
               group after the ``# impulse`` comment; the first output that
               differs from its input sample is 10 cycles after that error
impulse_early  the impulse case with the accumulators taking the gradient one cycle     849
               early; must fail against the RTL
impulse_late   the same, one cycle late; must fail against the RTL                      849
runcycle       three frames of 2,048 groups, a RUN cycle and MU = 1 between frames 2    6,225
               and 3; frame 3 still uses role entry 2 (both sides)
roles          ROLE_LEN 4 (capture only, upper side, both sides, lower side), four      2,695
               frames of 512 groups back to back and a snapshot, then a fifth frame
               on entry 0 and another snapshot, whose state words show that entry's
               stale flags
histmax        ERR_LAG 25 refused, then ERR_LAG 24 and DEC_LAG 30, three frames of      3,243
               1,024 groups, each preceded by 20 groups without sync, so that a
               capture that starts too early takes their decisions
rdreset        read-domain reset of 3 cycles at group 300 of frame 3 (both sides        2,695
               on); the sector, its errors and decisions go on; after the copy,
               frame 4 finds both sets incomplete (UP_STALE, LO_STALE) and frame 5
               reads the upper side
reconfig       DEC_LAG 100; RUN = 0 in the background early in frame 3, a FRAME_LEN     4,101
               write refused in its tail, a sync ignored in its tail (SYNC_MISSED),
               snapshot, then FRAME_LEN 600 with ROLE_RESTART and RUN at once; frame
               4 reads both sides
=============  =======================================================================  =======

Directed runs
-------------

The ``ahb``, ``fabreset`` and ``rdreset_sweep`` runs drive random groups and
check every output against its input where no side is enabled. The testbench
releases ``HRESETn`` 0.1 ns after an HCLK rising edge, as a flip-flop on HCLK
would. Among others, the ``fabreset`` run makes the timing checks below.

==================  ==============================================================
check               stimulus and expected response
==================  ==============================================================
release             A write whose address phase is in the first cycle after
                    HRESETn rises has two wait states, because the synchronizer
                    holds the fabric logic for two edges. One cycle later, it has
                    the usual one.
snapshot            A snapshot completes, HRESETn is low across one HCLK edge,
                    and SNAP is written in the first transfer after it, while the
                    acknowledge of the previous request is still crossing. The
                    three STATUS reads that follow must show SNAP_BUSY = 1 and
                    SNAP_VALID = 0, because the request has to reach the read
                    domain and its own acknowledge has to come back first.
bypass, fabric      With ``test_mode`` = 1, a write in the first cycle after
                    HRESETn rises has one wait state.
bypass, read        With ``test_mode`` = 1, read resets of 1 to 3 cycles drop
                    only the groups of the reset cycles, and the group of the
                    first cycle after ``rst_rd_n`` rises is passed through.
==================  ==============================================================
