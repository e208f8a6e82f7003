--- a/doc/verification.rst	2026-12-23 04:50:17.113529448 +0000
+++ b/doc/verification.rst	2026-12-23 04:50:17.115210761 +0000
@@ -55,7 +55,10 @@
 ``C``, ``E``, ``Q`` and ``N`` lines stand only where the read domain is idle
 (no frame active); the testbench holds every stream valid at 0 while it runs
 them, and the ``W`` line after a RUN write gives the read domain time to copy
-the configuration and prefetch (at least 16 cycles).
+the configuration and prefetch (at least 16 cycles). The one exception is a
+write of ABORT into a frame that waits for groups, which stands where the
+stream has drained, so that the frame takes the same groups however long
+ABORT takes to cross, and a ``W`` line of 16 cycles follows it.
 
 A fabric command with the prefix ``B`` (for example ``B C 004 00000001``)
 is started in the background: the testbench goes on with the following ``S``
@@ -72,57 +75,69 @@
 The second comment line names the case, its seed and the NTAPS that the file
 was generated for, which must match the RTL. The files are written by
 ``make cases`` (``model/gen_cases.py``), which plays each file back into a
-fresh model and fails on any difference. The errors are closed loop: each is
+fresh model and fails on any difference. Each snapshot is followed by reads of
+the snapshot words of both sides and of SAT_COUNT. The errors are closed loop: each is
 sat_8(y - y_ideal) of the model's own output ERR_LAG cycles earlier, y_ideal
 being the noiseless 1 + 2D + D^2 response of the true bits, and the decisions
 are the true bits of the output DEC_LAG cycles earlier. Noise is 2 sample
 units, and the upper neighbour drifts at +0.1 % and the lower at -0.1 % unless
 the table says otherwise.
 
-=============  =======================================================================  =======
-case           what it covers                                                           S lines
-=============  =======================================================================  =======
-workload       three frames of 10,240 groups through the reset role table (capture      30,801
-               only, upper side, both sides), ERR_LAG 12, DEC_LAG 20, each sync at
-               the first cycle the block accepts it; snapshot of both sides and
-               EVENTS at the end
-gaps           three frames of 3,072 groups at about 2/3 zone rate (runs of 2 to 6      13,527
-               groups, then 1 to 3 idle cycles), drift +-0.2 %; slips fall on
-               groups and on the first, second and third cycle of a gap
-edges          FRAME_LEN 1,001 (not a multiple of 16), drift +-0.3 %, so both ends of   3,084
-               every frame are masked and the window runs past the captured frame
-impulse        two frames of 256 groups without errors, a RUN cycle with TAP_CLEAR,     849
-               then a frame with both sides whose errors are all 0 except the
-               group after the ``# impulse`` comment; the first output that
-               differs from its input sample is 10 cycles after that error
-impulse_early  the impulse case with the accumulators taking the gradient one cycle     849
-               early; must fail against the RTL
-impulse_late   the same, one cycle late; must fail against the RTL                      849
-runcycle       three frames of 2,048 groups, a RUN cycle and MU = 1 between frames 2    6,225
-               and 3; frame 3 still uses role entry 2 (both sides)
-roles          ROLE_LEN 4 (capture only, upper side, both sides, lower side), four      2,695
-               frames of 512 groups back to back and a snapshot, then a fifth frame
-               on entry 0 and another snapshot, whose state words show that entry's
-               stale flags
-histmax        ERR_LAG 25 refused, then ERR_LAG 24 and DEC_LAG 30, three frames of      3,243
-               1,024 groups, each preceded by 20 groups without sync, so that a
-               capture that starts too early takes their decisions
-rdreset        read-domain reset of 3 cycles at group 300 of frame 3 (both sides        2,695
-               on); the sector, its errors and decisions go on; after the copy,
-               frame 4 finds both sets incomplete (UP_STALE, LO_STALE) and frame 5
-               reads the upper side
-reconfig       DEC_LAG 100; RUN = 0 in the background early in frame 3, a FRAME_LEN     4,446
-               write refused in its tail, a sync ignored in its tail (SYNC_MISSED),
-               snapshot, then FRAME_LEN 600 with ROLE_RESTART and RUN at once; frame
-               4 reads both sides. After RUN cycles to FRAME_LEN 16 and then 64, the
-               upper side reads a set of one word in frame 6 and of four in frame 7
-clip           three frames of 1,024 groups at the reset gains (capture only, upper     8,408
-               side, both sides), then GAINS = 0x0F000000 (KP 0, KI 0, KC 15) from
-               frame 4: the tracker runs away, the sides slip 5 to 73 times net a
-               frame, and frames 4 to 7 clip 18 samples above 127 and 21 below -128;
-               a RUN cycle back to the reset gains and frame 8 on both sides. The
-               ``edges`` run plays it after ``edges``
-=============  =======================================================================  =======
+==============  =======================================================================  =======
+case            what it covers                                                           S lines
+==============  =======================================================================  =======
+workload        three frames of 10,240 groups through the reset role table (capture      30,801
+                only, upper side, both sides), ERR_LAG 12, DEC_LAG 20, each sync at
+                the first cycle the block accepts it; snapshot of both sides and
+                EVENTS at the end
+gaps            three frames of 3,072 groups at about 2/3 zone rate (runs of 2 to 6      13,527
+                groups, then 1 to 3 idle cycles), drift +-0.2 %; slips fall on
+                groups and on the first, second and third cycle of a gap
+edges           FRAME_LEN 1,001 (not a multiple of 16), drift +-0.3 %, so both ends of    3,084
+                every frame are masked and the window runs past the captured frame
+impulse         two frames of 256 groups without errors, a RUN cycle with TAP_CLEAR,     849
+                then a frame with both sides whose errors are all 0 except the
+                group after the ``# impulse`` comment; the first output that
+                differs from its input sample is 10 cycles after that error
+impulse_early   the impulse case with the accumulators taking the gradient one cycle     849
+                early; must fail against the RTL
+impulse_late    the same, one cycle late; must fail against the RTL                      849
+runcycle        three frames of 2,048 groups, a RUN cycle and MU = 1 between frames 2    6,225
+                and 3; frame 3 still uses role entry 2 (both sides)
+roles           ROLE_LEN 4 (capture only, upper side, both sides, lower side), four      2,695
+                frames of 512 groups back to back and a snapshot, then a fifth frame
+                on entry 0 and another snapshot, whose state words show that entry's
+                stale flags
+histmax         ERR_LAG 25 refused, then ERR_LAG 24 and DEC_LAG 30, three frames of      3,243
+                1,024 groups, each preceded by 20 groups without sync, so that a
+                capture that starts too early takes their decisions
+rdreset         read-domain reset of 3 cycles at group 300 of frame 3 (both sides        2,695
+                on); the sector, its errors and decisions go on; after the copy,
+                frame 4 finds both sets incomplete (UP_STALE, LO_STALE) and frame 5
+                reads the upper side
+reconfig        DEC_LAG 100; RUN = 0 in the background early in frame 3, a FRAME_LEN     4,446
+                write refused in its tail, a sync ignored in its tail (SYNC_MISSED),
+                snapshot, then FRAME_LEN 600 with ROLE_RESTART and RUN at once; frame
+                4 reads both sides. After RUN cycles to FRAME_LEN 16 and then 64, the
+                upper side reads a set of one word in frame 6 and of four in frame 7
+clip            three frames of 1,024 groups at the reset gains (capture only, upper     8,408
+                side, both sides), then GAINS = 0x0F000000 (KP 0, KI 0, KC 15) from
+                frame 4: the tracker runs away, the sides slip 5 to 73 times net a
+                frame, and frames 4 to 7 clip 18 samples above 127 and 21 below -128;
+                a RUN cycle back to the reset gains and frame 8 on both sides. The
+                ``edges`` run plays it after ``edges``
+saturate        samples at 1.6 times the usual level, so that the outer target levels    4,195
+                are +-128 and about half of them saturate after cancellation; nine
+                frames of 512 groups with snapshots between them: frames 1 to 3 and
+                8 to 9 back to back, frame 4 aborted after 300 groups once the stream
+                has drained, frame 6 of one group whose four samples all saturate,
+                frame 7 cut by a 3-cycle read-domain reset at group 200
+saturate_gains  samples at the usual level, with GAINS = 0x0F000000 (KP 0, KI 0, KC      8,408
+                15) from frame 4: the tracker runs away, the sides slip 10 to 64 times
+                a frame, and frames 4 to 7 saturate 8, 12, 8 and 5 samples; a RUN
+                cycle back to the reset gains, then a snapshot that still reads 5,
+                and frame 8 on both sides
+==============  =======================================================================  =======
 
 The generator fails the ``clip`` case unless frames 4 to 7 have samples
 above 127 and below -128, and a copy of the model that plays frames 4 to 7 at
@@ -130,6 +145,13 @@
 the saturation of the tracker's proportional term and rate, and the LMS
 updates of taps that slipped twice between a gradient and its use.
 
+The generator fails the ``saturate`` case unless its frames have samples above
+127 and below -128, samples that round to exactly 127 and -128, and a group
+with all four samples saturated. It fails ``saturate_gains`` unless frames 4
+to 7 all saturate, the case has samples above 127 and below -128, and a copy
+of the model that plays frames 4 to 7 at the reset gains counts 0 in each,
+so that the clipping comes from GAINS.
+
 Neighbour buffer reads
 ----------------------
 
@@ -150,9 +172,10 @@
 Directed runs
 -------------
 
-The ``ahb``, ``fabreset`` and ``handshake`` runs and the sweep part of
-``rdreset`` drive random groups and check every output against its input where no side is
-enabled or the taps in use are known to be 0. The testbench
+The ``ahb``, ``fabreset`` and ``handshake`` runs, the sweep part of
+``rdreset`` and the snapshot sweep of ``edges`` drive random groups and check
+every output against its input where no side is enabled or the taps in use
+are known to be 0. The testbench
 releases ``HRESETn`` 0.1 ns after an HCLK rising edge, as a flip-flop on HCLK
 would. Among others, the ``fabreset`` run makes the timing checks below.
 
@@ -269,6 +292,66 @@
 still active 2 us after the write fails the run, and the rest of the run is
 skipped.
 
+Saturation count
+----------------
+
+Every case compares SAT_COUNT with the model after each snapshot, and the
+``edges`` run plays ``saturate`` and ``saturate_gains`` after ``edges`` and
+``clip``. The ``ahb`` run expects
+SAT_COUNT to read 0 before the first snapshot and with both sides stale, and
+a write to it to be refused. The frame start and the resets that a case file
+cannot express are checked by directed parts of the runs below. Their
+counts are not predicted. Each is compared with a count that the same run
+read earlier.
+
+==============  ========  ==================================================================
+part            run       stimulus and expected response
+==============  ========  ==================================================================
+snapshot sweep  edges     The upper side adapts on set 0 with random errors and GAINS =
+                          0x0F000000, so that it saturates and slips in every frame. Each
+                          trial runs such a frame and takes a reference snapshot, then
+                          writes SNAP while the sync of a frame with no side enabled follows
+                          0 to 23 clk_rd cycles later. SAT_COUNT, UP_STATE, UP_OFFSET and
+                          UP_FREQ must all read as in the reference or all read 0, and the
+                          sweep must reach both outcomes. A reference with a count or a
+                          slip count of 0 cannot tell the outcomes apart, so its pair of
+                          frames is run again, up to seven times, and the trial reports a
+                          problem if every reference has a 0. The limit was three before
+                          HCLK drifted: at one phase, four reference frames in a row at
+                          random samples made no slip.
+fabric reset    fabreset  A frame of 256 random groups without errors, on adapted taps,
+                          gives the reference count. The same groups are played again with
+                          HRESETn low at group 128. SNAP_VALID and SAT_COUNT must then read
+                          0, and a snapshot after the frame must give the reference count.
+                          In the case part, SAT_COUNT must read 0 right after the reset.
+read reset      rdreset   A snapshot after a frame that saturates, then a 3-cycle read
+                          reset. SAT_COUNT and UP_STATE must still read as before the reset,
+                          with SNAP_VALID 1, and a new snapshot must give a count of 0.
+abort count     edges     Every upper tap is driven to its maximum on set 0, so that every
+                          group a frame takes leaves as 0x80808080 with four saturated
+                          samples, and a group that passes leaves equal to its input. ABORT
+                          is written four times while a frame of 256 groups still arrives.
+                          Each output of the frame must be taken or passed, in that order,
+                          the frame must take at least the groups sent before the write and
+                          fewer than 256, and SAT_COUNT must read exactly four times the
+                          groups taken.
+==============  ========  ==================================================================
+
+The abort count predicts the count exactly. The block sees ABORT two to three
+clk_rd cycles after the write, so the testbench reads the last group taken
+from ``smp_out`` rather than from a fixed cycle. The rule in :doc:`spec`
+(Saturation count) makes that group the one in the input register in the
+cycle in which ABORT is first seen, counted at edge k+6.
+
+The testbench of release 1.1 is that of the patched copy, and it runs from the
+repository root, so it reads its cases from ``build/eco/src/tests/cases``.
+``make eco-bench`` builds it in ``build/eco/tb`` and plays every run.
+Sign-off's faults expect the ``edges`` run to fail: ``sat_increment_dropped``
+leaves lane 3 out of the count, ``sat_abort_group_dropped`` leaves out the
+group in the input register when ABORT is first seen, and
+``sat_cleared_at_copy`` clears the count at the configuration copy, which only
+the snapshot after the RUN cycle of ``saturate_gains`` shows.
+
 Copy after a drop
 -----------------
 
