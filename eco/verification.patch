--- a/doc/verification.rst	2026-12-22 21:15:12.589118222 +0000
+++ b/doc/verification.rst	2026-12-22 21:15:12.590092099 +0000
@@ -33,7 +33,10 @@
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
@@ -50,7 +53,8 @@
 The second comment line names the case, its seed and the NTAPS that the file
 was generated for, which must match the RTL. The files are written by
 ``make cases`` (``model/gen_cases.py``), which plays each file back into a
-fresh model and fails on any difference. The errors are closed loop: each is
+fresh model and fails on any difference. Each snapshot is followed by reads of
+the snapshot words of both sides and of SAT_COUNT. The errors are closed loop: each is
 sat_8(y - y_ideal) of the model's own output ERR_LAG cycles earlier, y_ideal
 being the noiseless 1 + 2D + D^2 response of the true bits, and the decisions
 are the true bits of the output DEC_LAG cycles earlier. Noise is 2 sample
@@ -94,8 +98,18 @@
                snapshot, then FRAME_LEN 600 with ROLE_RESTART and RUN at once; frame
                4 reads both sides. After RUN cycles to FRAME_LEN 16 and then 64, the
                upper side reads a set of one word in frame 6 and of four in frame 7
+saturate       samples at 1.6 times the usual level, so that the outer target levels    4,195
+               are +-128 and about half of them saturate after cancellation; nine
+               frames of 512 groups with snapshots between them: frames 1 to 3 and
+               8 to 9 back to back, frame 4 aborted after 300 groups once the stream
+               has drained, frame 6 of one group whose four samples all saturate,
+               frame 7 cut by a 3-cycle read-domain reset at group 200
 =============  =======================================================================  =======
 
+The generator fails the ``saturate`` case unless its frames have samples above
+127 and below -128, samples that round to exactly 127 and -128, and a group
+with all four samples saturated.
+
 Neighbour buffer reads
 ----------------------
 
@@ -116,9 +130,10 @@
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
 
@@ -236,6 +251,43 @@
 still active 2 us after the write fails the run, and the rest of the run is
 skipped.
 
+Saturation count
+----------------
+
+Every case compares SAT_COUNT with the model after each snapshot, and the
+``edges`` run plays ``saturate`` after ``edges``. The ``ahb`` run expects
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
+                          sweep must reach both outcomes.
+fabric reset    fabreset  A frame of 256 random groups without errors, on adapted taps,
+                          gives the reference count. The same groups are played again with
+                          HRESETn low at group 128. SNAP_VALID and SAT_COUNT must then read
+                          0, and a snapshot after the frame must give the reference count.
+                          In the case part, SAT_COUNT must read 0 right after the reset.
+read reset      rdreset   A snapshot after a frame that saturates, then a 3-cycle read
+                          reset. SAT_COUNT and UP_STATE must still read as before the reset,
+                          with SNAP_VALID 1, and a new snapshot must give a count of 0.
+==============  ========  ==================================================================
+
+The testbench of release 1.1 is that of the patched copy, and it runs from the
+repository root, so it reads its cases from ``build/eco/src/tests/cases``.
+``make eco-bench`` builds it in ``build/eco/tb`` and plays every run.
+Sign-off's fault ``sat_increment_dropped`` leaves lane 3 out of the count and
+expects the ``edges`` run to fail.
+
 Speed grade
 -----------
 
