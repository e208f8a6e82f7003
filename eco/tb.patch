--- a/tb/itic_tb.sv
+++ b/tb/itic_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [11:0] A_LO_OFFSET = 12'h1C0;
   localparam logic [11:0] A_LO_FREQ   = 12'h1C4;
   localparam logic [11:0] A_LO_STATE  = 12'h1C8;
+  localparam logic [11:0] A_SAT_COUNT = 12'h1D0;
 
   localparam logic [31:0] ID_VALUE = 32'h4954_4943;
 
@@ -119,7 +120,9 @@
   int    rd_cycle;
   real   watchdog_ns = 200000.0;
   bit    verbose = 1'b0;
-  string case_dir = "tests/cases";
+  // This bench runs from the repository root on the patched copy of release
+  // 1.1, whose cases the patched model writes there.
+  string case_dir = "build/eco/src/tests/cases";
 
   // generate clocks
   // Place every edge from the start, so that rounding to the time step does
@@ -483,6 +486,7 @@
   int   directed_since = 0;
   logic [2:0] recent_reset = '0;
   bit   hold_decisions = 1'b0;
+  bit   steady_adapt = 1'b0;
   real  pass_after_ns = 1.0e30;
   int   groups_driven = 0;
   real  sync_ns = 0.0;
@@ -550,6 +554,10 @@
           c.ev = 1'b1;
           c.err = $urandom;
         end
+        if (steady_adapt) begin
+          c.dec = 4'hF;
+          c.err = 32'h7F7F_7F7F;
+        end
       end
 
       // drive the ports
@@ -1115,13 +1123,13 @@
       expect_read(A_UP_TAP0 + 12'(4 * j), 32'h0, "UP_TAP before a snapshot");
       expect_read(A_LO_TAP0 + 12'(4 * j), 32'h0, "LO_TAP before a snapshot");
     end
-    addresses = '{A_UP_OFFSET, A_UP_FREQ, A_UP_STATE, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE};
+    addresses = '{A_UP_OFFSET, A_UP_FREQ, A_UP_STATE, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE, A_SAT_COUNT};
     foreach (addresses[k])
       expect_read(addresses[k], 32'h0, "snapshot word before a snapshot");
 
     // check unmapped reads
     addresses = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h080, 12'h0FC, 12'h14C, 12'h17C,
-                  12'h1CC, 12'h200, 12'h400, 12'h800, 12'hFFC};
+                  12'h1CC, 12'h1D4, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
     foreach (addresses[k])
       expect_read(addresses[k], 32'h0, "unmapped read");
 
@@ -1168,13 +1176,13 @@
 
     // refuse unmapped and read-only addresses
     $display("itic_tb: ahb refusals by address and size");
-    addresses = '{12'h034, 12'h044, 12'h0FC, 12'h14C, 12'h1CC, 12'h200, 12'hFFC};
+    addresses = '{12'h034, 12'h044, 12'h0FC, 12'h14C, 12'h1CC, 12'h1D4, 12'h200, 12'hFFC};
     foreach (addresses[k])
       expect_unchanged(addresses[k], 32'hFFFF_FFFF, 32'h0, "unmapped write");
     expect_unchanged(A_ID, 32'h0, ID_VALUE, "ID write");
     expect_unchanged(A_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS write");
     addresses = '{A_UP_TAP0, A_UP_TAP0 + 12'h3C, A_UP_OFFSET, A_UP_FREQ, A_UP_STATE,
-                  A_LO_TAP0, A_LO_TAP0 + 12'h1C, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE};
+                  A_LO_TAP0, A_LO_TAP0 + 12'h1C, A_LO_OFFSET, A_LO_FREQ, A_LO_STATE, A_SAT_COUNT};
     foreach (addresses[k])
       expect_unchanged(addresses[k], 32'h1234_5678, 32'h0, "snapshot word write");
 
@@ -1271,6 +1279,7 @@
     expect_read(A_UP_TAP0 + 12'h18, 32'h0, "UP_TAP6 with no adaptation");
     expect_read(A_UP_OFFSET, 32'h0, "UP_OFFSET with no adaptation");
     expect_read(A_LO_FREQ, 32'h0, "LO_FREQ with no adaptation");
+    expect_read(A_SAT_COUNT, 32'h0, "SAT_COUNT with both sides stale");
 
     // refuse a second request and read zeros while one is open
     set_xfer(0, 1'b1, A_SNAP, 32'h1);
@@ -1412,6 +1421,7 @@
     skip_register_reads = 1'b1;
     write_after_release(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose", 2);
     expect_read(A_CTRL, 32'h4, "CTRL write in the first cycle after HRESETn rose");
+    expect_read(A_SAT_COUNT, 32'h0, "SAT_COUNT after the fabric reset, before a new snapshot");
     for (int i = 0; i < 4; i++) begin
       read_status(status);
       if (status[ST_ACTIVE] !== 1'b1) begin
@@ -1453,6 +1463,8 @@
       case_mode = 1'b0;
     end
 
+    fabric_reset_count();
+
     watchdog_ns = $realtime + 300000.0;
     bring_up(1'b1);
     start_directed();
@@ -1667,18 +1679,19 @@
     expect_events(expected_started, expected_ended, {what, " EVENTS before the reset"});
   endtask
 
-  task automatic read_snapshot(output logic [31:0] words [19]);
+  task automatic read_snapshot(output logic [31:0] words [20]);
     for (int j = 0; j < 16; j++)
       ahb_read(A_UP_TAP0 + 12'(4 * j), words[j]);
     ahb_read(A_UP_OFFSET, words[16]);
     ahb_read(A_UP_FREQ, words[17]);
     ahb_read(A_UP_STATE, words[18]);
+    ahb_read(A_SAT_COUNT, words[19]);
   endtask
 
   task automatic run_rdreset_sweep();
     logic [31:0] status;
-    logic [31:0] reference [19];
-    logic [31:0] observed [19];
+    logic [31:0] reference [20];
+    logic [31:0] observed [20];
     int          invalid_count;
     int          valid_count;
     int          complete_count;
@@ -1797,11 +1810,12 @@
                 mismatch($sformatf("%s: SNAP_INVALID and SNAP_VALID both set, STATUS %08h", what, status));
               expect_read(A_UP_TAP0, 32'h0, {what, " UP_TAP0 of an invalid snapshot"});
               expect_read(A_UP_STATE, 32'h0, {what, " UP_STATE of an invalid snapshot"});
+              expect_read(A_SAT_COUNT, 32'h0, {what, " SAT_COUNT of an invalid snapshot"});
             end else if (status[ST_SNAP_VALID] === 1'b1) begin
               valid_count++;
               read_snapshot(observed);
               same = 1'b1;
-              for (int j = 0; j < 19; j++)
+              for (int j = 0; j < 20; j++)
                 if (observed[j] !== reference[j])
                   same = 1'b0;
               if (!same)
@@ -2430,6 +2444,382 @@
   endtask
 
   // ------------------------------------------------------------------
+  // saturation count against frame starts and resets
+
+  // request a snapshot and expect it to complete valid
+  task automatic snapshot_valid(input string what);
+    logic [31:0] status;
+    expect_write(A_SNAP, 32'h1, {what, " SNAP"});
+    poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, " snapshot"}, status);
+    if (status[ST_SNAP_VALID] !== 1'b1)
+      mismatch($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_VALID", what, status));
+    else
+      compares++;
+  endtask
+
+  // Capture set 0, then adapt the upper side on it with random errors, so
+  // that the outputs of later frames on random samples saturate.
+  task automatic adapt_upper(input int frame_len, input logic [31:0] gains, input string what);
+    expect_write(A_FRAME_LEN, 32'(frame_len), {what, ": FRAME_LEN"});
+    expect_write(A_GAINS, gains, {what, ": GAINS"});
+    expect_write(A_ROLE_LEN, 32'd1, {what, ": ROLE_LEN"});
+    expect_write(A_ROLE0, role_word(0, 1, 0, 0, 0, 1), {what, ": ROLE0 capture on set 0"});
+    expect_write(A_CTRL, 32'h1, {what, ": RUN 1"});
+    rd_wait(32);
+    run_frame(frame_len, 1'b1, 1'b0, {what, ": capture frame"});
+    expect_write(A_CTRL, 32'h0, {what, ": RUN 0 after the capture"});
+    rd_wait(16);
+    expect_write(A_ROLE0, role_word(0, 1, 0, 1, 0, 0), {what, ": ROLE0 upper side on set 0"});
+    expect_write(A_CTRL, 32'h1, {what, ": RUN 1 with the upper side"});
+    rd_wait(32);
+    run_frame(frame_len, 1'b0, 1'b1, {what, ": adapting frame"});
+  endtask
+
+  // push one frame of given samples without errors, the sync on the first
+  task automatic push_samples(input logic [31:0] samples [$]);
+    cycle_t c;
+    foreach (samples[i]) begin
+      c = idle_cycle();
+      c.v = 1'b1;
+      c.s = (i == 0);
+      c.smp = samples[i];
+      push_cycle(c);
+    end
+  endtask
+
+  typedef struct packed {
+    logic [31:0] sat;
+    logic [31:0] up_state;
+    logic [31:0] up_offset;
+    logic [31:0] up_freq;
+  } frame_words_t;
+
+  task automatic read_frame_words(output frame_words_t words);
+    ahb_read(A_SAT_COUNT, words.sat);
+    ahb_read(A_UP_STATE, words.up_state);
+    ahb_read(A_UP_OFFSET, words.up_offset);
+    ahb_read(A_UP_FREQ, words.up_freq);
+  endtask
+
+  function automatic string frame_words_text(frame_words_t words);
+    return $sformatf("SAT_COUNT %08h UP_STATE %08h UP_OFFSET %08h UP_FREQ %08h",
+                     words.sat, words.up_state, words.up_offset, words.up_freq);
+  endfunction
+
+  // run edges, snapshot sweep: SNAP written as a sync follows 0 to 23 read cycles later
+
+  localparam int SWEEP_LEN = 64;
+  localparam int SWEEP_LEADS = 24;
+
+  // The frame after the request has no side enabled, so it counts nothing and
+  // a snapshot loaded after its start reads every one of these words as 0.
+  task automatic snapshot_sweep_trial(input int lead, output int outcome);
+    logic [31:0]  status;
+    frame_words_t previous;
+    frame_words_t seen;
+    frame_words_t cleared;
+    string        what;
+    string        outcome_text [3];
+
+    outcome_text = '{"previous frame", "new frame", "neither"};
+    what = $sformatf("snapshot sweep, lead %0d", lead);
+    cleared = '0;
+
+    // Take the previous frame's words as the reference. A count or a slip
+    // count of 0 cannot tell the outcomes apart, so the pair of frames is
+    // then run again.
+    run_frame(SWEEP_LEN, 1'b0, 1'b1, {what, ": previous frame"});
+    snapshot_valid({what, ": reference"});
+    read_frame_words(previous);
+    for (int attempt = 1; attempt < 8 && (previous.sat == 0 || previous.up_state[15:0] == 0); attempt++) begin
+      run_frame(SWEEP_LEN, 1'b1, 1'b0, {what, ": frame without a side"});
+      run_frame(SWEEP_LEN, 1'b0, 1'b1, {what, ": previous frame again"});
+      snapshot_valid({what, ": reference again"});
+      read_frame_words(previous);
+    end
+    if (previous.sat == 0 || previous.up_state[15:0] == 0)
+      problem($sformatf("%s: the previous frame left %s, so the outcomes cannot be told apart",
+                        what, frame_words_text(previous)));
+
+    // request while the next frame's sync follows lead cycles later
+    @(negedge HCLK);
+    fork
+      begin
+        push_idle(lead);
+        push_frame(SWEEP_LEN, 1'b1, 1'b0);
+      end
+    join_none
+    expect_write(A_SNAP, 32'h1, {what, ": SNAP"});
+    poll_status(ST_SNAP_BUSY, 1'b0, 64, {what, ": snapshot"}, status);
+    if (status[ST_SNAP_VALID] !== 1'b1)
+      mismatch($sformatf("%s: snapshot ended with STATUS %08h, expected SNAP_VALID", what, status));
+    read_frame_words(seen);
+    if (seen === previous) begin
+      outcome = 0;
+      compares++;
+    end else if (seen === cleared) begin
+      outcome = 1;
+      compares++;
+    end else begin
+      outcome = 2;
+      mismatch($sformatf("%s: snapshot reads %s, expected the previous frame's %s or all 0",
+                         what, frame_words_text(seen), frame_words_text(previous)));
+    end
+    wait_stream_drained();
+    poll_status(ST_ACTIVE, 1'b0, 4000, {what, ": next frame end"}, status);
+    settle_events();
+    $display("itic_tb: %s: %s, %s", what, outcome_text[outcome], frame_words_text(seen));
+  endtask
+
+  task automatic run_snapshot_sweep();
+    int counts [3];
+    int outcome;
+
+    watchdog_ns = $realtime + 200000.0;
+    bring_up(1'b1);
+    start_directed();
+    $display("itic_tb: snapshot sweep, SNAP against a frame start over %0d read cycles", SWEEP_LEADS);
+
+    // The loop gains of 0 make the upper side slip often, so that the
+    // previous frame's slip count is rarely 0.
+    adapt_upper(SWEEP_LEN, 32'h0F00_0000, "snapshot sweep");
+    expect_write(A_CTRL, 32'h0, "snapshot sweep: RUN 0");
+    rd_wait(16);
+    expect_write(A_ROLE_LEN, 32'd2, "snapshot sweep: ROLE_LEN");
+    expect_write(A_ROLE0 + 12'h4, role_word(0, 1, 2, 0, 0, 0), "snapshot sweep: ROLE1 with no side");
+    expect_write(A_CTRL, 32'h3, "snapshot sweep: RUN 1 with ROLE_RESTART");
+    rd_wait(32);
+
+    counts = '{0, 0, 0};
+    for (int lead = 0; lead < SWEEP_LEADS; lead++) begin
+      snapshot_sweep_trial(lead, outcome);
+      counts[outcome]++;
+    end
+    $display("itic_tb: snapshot sweep: %0d with the previous frame's words, %0d with the new frame's, %0d neither",
+             counts[0], counts[1], counts[2]);
+    if (counts[0] == 0 || counts[1] == 0)
+      problem("snapshot sweep: the sweep did not reach both sides of the frame start");
+    expect_write(A_CTRL, 32'h0, "snapshot sweep: RUN 0 at the end");
+  endtask
+
+  // run fabreset, saturation count: one frame played twice on fixed taps,
+  // the second time with a fabric reset in its middle
+
+  localparam int COUNT_LEN = 256;
+
+  task automatic fabric_reset_count();
+    logic [31:0] samples [$];
+    logic [31:0] status;
+    logic [31:0] reference;
+    int          start;
+
+    watchdog_ns = $realtime + 300000.0;
+    $display("itic_tb: fabreset with a saturation count in the frame");
+    bring_up(1'b1);
+    start_directed();
+    adapt_upper(COUNT_LEN, 32'h0406_0800, "fabreset count");
+
+    // measure the frame's count with no reset
+    for (int i = 0; i < COUNT_LEN; i++)
+      samples.push_back($urandom);
+    push_samples(samples);
+    wait_stream_drained();
+    poll_status(ST_ACTIVE, 1'b0, 4000, "fabreset count: reference frame end", status);
+    snapshot_valid("fabreset count: reference");
+    ahb_read(A_SAT_COUNT, reference);
+    $display("itic_tb: fabreset count: %0d saturated samples in the reference frame", reference);
+    if (reference == 0)
+      problem("fabreset count: no output saturated in the reference frame");
+
+    // play it again and reset the fabric in its middle
+    start = groups_driven;
+    fork
+      push_samples(samples);
+    join_none
+    wait_groups(start + COUNT_LEN / 2);
+    fabric_reset_pulse(3);
+    repeat (4) @(posedge HCLK);
+    expect_read(A_STATUS, 32'h0, "fabreset count: SNAP_VALID after the fabric reset", 32'(1 << ST_SNAP_VALID));
+    expect_read(A_SAT_COUNT, 32'h0, "fabreset count: SAT_COUNT after the fabric reset");
+    if (groups_driven >= start + COUNT_LEN)
+      problem("fabreset count: the frame ended before the fabric reset was checked");
+    wait_stream_drained();
+    poll_status(ST_ACTIVE, 1'b0, 4000, "fabreset count: frame end", status);
+    snapshot_valid("fabreset count: after the frame");
+    expect_read(A_SAT_COUNT, reference, "fabreset count: SAT_COUNT of the frame that a fabric reset crossed");
+  endtask
+
+  // run rdreset, saturation count: a read reset between frames
+
+  task automatic read_reset_count();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] state;
+    cycle_t      c;
+
+    watchdog_ns = $realtime + 300000.0;
+    $display("itic_tb: rdreset with a saturation count in the snapshot");
+    bring_up(1'b1);
+    start_directed();
+    adapt_upper(COUNT_LEN, 32'h0406_0800, "rdreset count");
+    run_frame(COUNT_LEN, 1'b0, 1'b0, "rdreset count: frame on random samples");
+    snapshot_valid("rdreset count: before the reset");
+    ahb_read(A_SAT_COUNT, count);
+    ahb_read(A_UP_STATE, state);
+    $display("itic_tb: rdreset count: %0d saturated samples before the reset", count);
+    if (count == 0)
+      problem("rdreset count: no output saturated before the reset");
+
+    // reset the read domain for 3 cycles
+    c = idle_cycle();
+    c.rst = 1'b1;
+    repeat (3) push_cycle(c);
+    wait_stream_drained();
+    rd_wait(64);
+    expect_read(A_STATUS, 32'(1 << ST_RD_RESET | 1 << ST_SNAP_VALID), "rdreset count: STATUS after the reset",
+                32'(1 << ST_RD_RESET | 1 << ST_SNAP_BUSY | 1 << ST_SNAP_VALID | 1 << ST_SNAP_INVALID));
+    expect_read(A_SAT_COUNT, count, "rdreset count: SAT_COUNT of the completed snapshot after the reset");
+    expect_read(A_UP_STATE, state, "rdreset count: UP_STATE of the completed snapshot after the reset");
+
+    // a new snapshot finds the count cleared
+    snapshot_valid("rdreset count: after the reset");
+    expect_read(A_SAT_COUNT, 32'h0, "rdreset count: SAT_COUNT after the reset");
+    expect_write(A_STATUS, 32'h2, "rdreset count: clear RD_RESET");
+  endtask
+
+  // ------------------------------------------------------------------
+  // run edges, saturation count where ABORT meets a clipping frame
+
+  localparam int CLIP_LEN = 256;
+  localparam int CLIP_LEAD = 40;
+  localparam int CLIP_TRIALS = 4;
+  localparam logic [31:0] CLIP_OUT = 32'h8080_8080;
+
+  int clip_taken = 0;
+  int clip_passed = 0;
+  bit clip_watching = 1'b0;
+
+  // push one frame of random lanes in -127 to 127, so that only a group the
+  // frame took can leave the output stage as -128 in every lane
+  task automatic push_clip_frame(input int groups);
+    logic [31:0] samples [$];
+    logic [31:0] lanes;
+    for (int i = 0; i < groups; i++) begin
+      for (int lane = 0; lane < 4; lane++)
+        lanes[8 * lane +: 8] = 8'(int'($urandom_range(254)) - 127);
+      samples.push_back(lanes);
+    end
+    push_samples(samples);
+  endtask
+
+  // Sort the frame's outputs into the groups it took, which the saturated
+  // taps drive to -128 in all four lanes, and the groups that passed with
+  // both estimates 0 after the abort. Sample at the falling edge, half a
+  // cycle after smp_out changes.
+  task automatic watch_clip_frame(input int groups, input string what);
+    int back;
+    int waited;
+    bit ordered;
+
+    clip_taken = 0;
+    clip_passed = 0;
+    ordered = 1'b1;
+    waited = 0;
+    while (clip_taken + clip_passed < groups && waited < groups + 4 * CLIP_LEN) begin
+      @(negedge clk_rd);
+      waited++;
+      if (smp_out_valid !== 1'b1)
+        continue;
+      back = (rd_cycle - LATENCY) & 63;
+      if (smp_out_data === CLIP_OUT && clip_passed == 0) begin
+        clip_taken++;
+        compares++;
+      end else if (smp_out_data === hist_smp[back]) begin
+        clip_passed++;
+        compares++;
+      end else begin
+        if (ordered)
+          mismatch($sformatf("%s: output %0d is %08h for input %08h, neither all lanes saturated in the frame nor passed after it",
+                             what, clip_taken + clip_passed, smp_out_data, hist_smp[back]));
+        ordered = 1'b0;
+        clip_passed++;
+      end
+    end
+    if (clip_taken + clip_passed < groups)
+      mismatch($sformatf("%s: %0d of %0d groups came out at smp_out", what, clip_taken + clip_passed, groups));
+    clip_watching = 1'b0;
+  endtask
+
+  // Each group the frame took saturates all four samples, so the count is
+  // four times the groups seen saturated at smp_out. A group driven before
+  // the ABORT write began is always taken, and the rest must pass.
+  task automatic abort_clip_trial(input int lead, output bit fell);
+    logic [31:0] count;
+    int          start;
+    int          driven;
+    string       what;
+
+    what = $sformatf("abort count, ABORT after group %0d", lead);
+    start = groups_driven;
+    clip_watching = 1'b1;
+    fork
+      push_clip_frame(CLIP_LEN);
+      watch_clip_frame(CLIP_LEN, what);
+    join_none
+    wait_groups(start + lead);
+    driven = groups_driven - start;
+    abort_frame(what, 1'b0, fell);
+    wait_stream_drained();
+    pass_after_ns = 1.0e30;
+    while (clip_watching)
+      @(posedge clk_rd);
+    if (!fell)
+      return;
+    settle_events();
+
+    // check where the frame was cut
+    if (clip_taken < driven || clip_taken >= CLIP_LEN)
+      mismatch($sformatf("%s: the frame took %0d groups, expected at least the %0d driven before the write and fewer than %0d",
+                         what, clip_taken, driven, CLIP_LEN));
+    else
+      compares++;
+
+    // compare the count of the groups taken
+    snapshot_valid({what, ": after the frame"});
+    ahb_read(A_SAT_COUNT, count);
+    if (count !== 32'(4 * clip_taken))
+      mismatch($sformatf("%s: SAT_COUNT %0d, expected %0d for the %0d groups the frame took",
+                         what, count, 4 * clip_taken, clip_taken));
+    else
+      compares++;
+    $display("itic_tb: %s: %0d groups driven before the write, %0d taken, %0d passed, SAT_COUNT %0d",
+             what, driven, clip_taken, clip_passed, count);
+    expect_write(A_CTRL, 32'h1, {what, ": RUN 1 after the abort"});
+    rd_wait(32);
+  endtask
+
+  // Decisions held at 1 and steady positive errors drive every upper tap to
+  // its maximum, so that each estimate exceeds every sample by far.
+  task automatic abort_count();
+    bit fell;
+
+    watchdog_ns = $realtime + 300000.0;
+    $display("itic_tb: saturation count where ABORT meets a clipping frame, %0d trials", CLIP_TRIALS);
+    bring_up(1'b1);
+    start_directed();
+    steady_adapt = 1'b1;
+    adapt_upper(CLIP_LEN, 32'h0F0F_0F00, "abort count");
+    steady_adapt = 1'b0;
+    rd_wait(32);
+    for (int trial = 0; trial < CLIP_TRIALS; trial++) begin
+      abort_clip_trial(CLIP_LEAD + 37 * trial, fell);
+      if (!fell)
+        break;
+    end
+    expect_write(A_CTRL, 32'h0, "abort count: RUN 0 at the end");
+  endtask
+
+  // ------------------------------------------------------------------
   // run recopy: the copy taken again at a frame end waits for the prefetch
 
   localparam int SHORT_SET_LEN = 16;
@@ -3052,7 +3442,7 @@
     test = name;
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("cases=%s", case_dir))
-      case_dir = "tests/cases";
+      case_dir = "build/eco/src/tests/cases";
     #0.01;
     $display("itic_tb: run %s, clk_rd %0.3f ns, HCLK %0.4f ns from %0.3f ns", test, period_ns, hclk_ns, hclk_phase_ns);
     check_phase_sweep();
@@ -3072,6 +3462,7 @@
         play_case("rdreset");
         case_mode = 1'b0;
         run_rdreset_sweep();
+        read_reset_count();
         // The crossings of 1.0 and 1.1 fail these trials, so only the grade
         // asks for them.
         if ($test$plusargs("resetcross"))
@@ -3082,6 +3473,13 @@
         play_case("edges");
         bring_up(1'b1);
         play_case("clip");
+        bring_up(1'b1);
+        play_case("saturate");
+        bring_up(1'b1);
+        play_case("saturate_gains");
+        case_mode = 1'b0;
+        run_snapshot_sweep();
+        abort_count();
       end
       "workload", "gaps", "impulse", "runcycle", "roles", "histmax", "reconfig": begin
         if (!$value$plusargs("case=%s", name))
