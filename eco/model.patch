diff -ru a/model/closed_loop.py b/model/closed_loop.py
--- a/model/closed_loop.py	2026-12-23 04:48:54.855961816 +0000
+++ b/model/closed_loop.py	2026-12-23 04:48:54.860855444 +0000
@@ -1,6 +1,6 @@
 # Closed-loop drive of the model and case-file writing
 
-from itic_model import Block, ADDR_SNAP_SIDE, pack_lanes, unpack_lanes, sat
+from itic_model import Block, ADDR_SNAP_SIDE, ADDR_SAT_COUNT, pack_lanes, unpack_lanes, sat
 
 
 class Session:
@@ -54,6 +54,7 @@
             for base in ADDR_SNAP_SIDE:
                 for offset in range(0, 0x4C, 4):
                     self.read(base + offset)
+            self.read(ADDR_SAT_COUNT)
 
     def poll_active(self):
         """Let the frame end and the next one arm, as the testbench's ACTIVE poll does."""
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 04:48:54.856016298 +0000
+++ b/model/gen_cases.py	2026-12-23 04:49:00.318602380 +0000
@@ -8,11 +8,11 @@
 
 import numpy as np
 
-from itic_model import (Block, replay, make_role, make_gains, ADDR_CTRL,
+from itic_model import (Block, replay, make_role, make_gains, sat, ADDR_CTRL,
                         ADDR_FRAME_LEN, ADDR_LAGS, ADDR_GAINS, ADDR_ROLE_LEN, ADDR_ROLE,
-                        ADDR_EVENTS, RESET_MU, RESET_KP, RESET_KI, RESET_KC)
+                        ADDR_EVENTS, ADDR_SAT_COUNT, RESET_MU, RESET_KP, RESET_KI, RESET_KC)
 from closed_loop import Session
-from channel import TrackSignal
+from channel import TrackSignal, quantize
 
 DRIFT_UP = 0.001
 DRIFT_LO = -0.001
@@ -20,6 +20,7 @@
 RUN = 1
 ROLE_RESTART = 2
 TAP_CLEAR = 4
+ABORT = 8
 HISTMAX_PREAMBLE = 20
 
 # The clip case: with the proportional and frequency shifts of GAINS at 0 and
@@ -30,6 +31,21 @@
 CLIP_FRAMES = 4
 CLIP_SEED = 101
 
+# A gain of 1.6 puts the target's outer levels at +-128, so that about half of
+# those samples leave the 8-bit range after cancellation.
+SATURATE_GAIN = 1.6
+SATURATE_LEN = 512
+SATURATE_ABORT_GROUP = 300
+SATURATE_RESET_GROUP = 200
+
+# GAINS has no output gain, so its loop fields are used to make the output
+# saturate at the usual signal level. With the proportional and frequency
+# shifts at 0 and the centring term nearly off, the tracker runs away and the
+# taps leave the crosstalk that they had learnt.
+SATURATE_LOOP_GAINS = make_gains(0, 0, 0, 15)
+SATURATE_GAINS_LEN = 1024
+SATURATE_GAINS_FRAMES = 4
+
 
 class CaseBuilder:
     """A session plus the tracks captured so far, so that each frame's signal carries the
@@ -44,6 +60,7 @@
         self.captured = [None, None, None]
         self.drift = (DRIFT_UP, DRIFT_LO)
         self.noise = NOISE
+        self.gain = 1.0
         self.port_cycle_hook = None
 
     def lags(self, err_lag, dec_lag):
@@ -74,19 +91,31 @@
         for _ in range(extra):
             self.session.step(None)
 
-    def frame(self, gaps=None, groups=None, on_group=None, cut=False, preamble=0):
+    def signal(self, groups, sides=()):
+        signal = TrackSignal(self.rng, groups, sides, self.noise)
+        if self.gain != 1.0:
+            amplify(signal, self.gain)
+        return signal
+
+    def traffic(self, groups):
+        """Groups without a sync, which pass outside any frame."""
+        signal = self.signal(groups)
+        for n in range(groups):
+            lanes, ideal, nibble = signal.group(n)
+            self.session.step((lanes, False, ideal, nibble))
+
+    def frame(self, gaps=None, groups=None, on_group=None, cut=False, preamble=0, shape=None):
         """One frame from its sync group, the next group in every cycle that gaps allows."""
         block = self.block
         role, sides = self.frame_plan()
 
         # send groups outside the frame just ahead of its sync
         if preamble:
-            lead = TrackSignal(self.rng, preamble, (), self.noise)
-            for n in range(preamble):
-                lanes, ideal, nibble = lead.group(n)
-                self.session.step((lanes, False, ideal, nibble))
+            self.traffic(preamble)
         groups = groups or block.copy.frame_len
-        signal = TrackSignal(self.rng, groups, sides, self.noise)
+        signal = self.signal(groups, sides)
+        if shape is not None:
+            shape(signal)
         cycle = 0
         n = 0
         while n < groups:
@@ -117,6 +146,14 @@
         return path
 
 
+def amplify(signal, gain):
+    """Scale a frame's signal, crosstalk and noise, as a read-back with more gain would."""
+    signal.samples = quantize(gain * (signal.ideal + signal.interference + signal.noise))
+    signal.ideal = np.rint(gain * signal.ideal).astype(np.int64)
+    signal.interference = gain * signal.interference
+    signal.noise = gain * signal.noise
+
+
 def start(builder, frame_len, err_lag=12, dec_lag=20, gains=None, roles=None):
     session = builder.session
     session.comment("configuration")
@@ -458,6 +495,237 @@
     return [builder]
 
 
+class SaturationTally:
+    """Rounded output samples of the groups that frames took, kept as a cycle hook."""
+
+    KINDS = ("above 127", "below -128", "exactly 127", "exactly -128", "four in one group")
+
+    def __init__(self, block):
+        self.block = block
+        self.pending = None
+        self.counts = dict.fromkeys(self.KINDS, 0)
+
+    # the group in the subtraction register loads the output register at the next edge
+    def __call__(self, t, out_valid, out_data):
+        group = self.pending
+        if group is not None and group.in_frame and self.block.out_valid:
+            rounded = [(d + 4) >> 3 for d in group.diff]
+            self.counts["above 127"] += sum(1 for r in rounded if r > 127)
+            self.counts["below -128"] += sum(1 for r in rounded if r < -128)
+            self.counts["exactly 127"] += rounded.count(127)
+            self.counts["exactly -128"] += rounded.count(-128)
+            if all(sat(r, 8) != r for r in rounded):
+                self.counts["four in one group"] += 1
+        self.pending = self.block.subtract
+
+
+def report_saturation(builder, label):
+    sides = builder.block.sides
+    print(f"  {label}: SAT {builder.block.sat_count}, net slips up {sides[0].net_slips:+d} "
+          f"lo {sides[1].net_slips:+d}, enabled {int(sides[0].enabled)}{int(sides[1].enabled)}")
+
+
+def one_group_frame(builder, lanes):
+    """A frame of one group; its sync is taken two edges after the group is sent."""
+    started = builder.block.regs.frames_started
+    builder.frame(shape=lambda signal: set_lanes(signal, 0, lanes), cut=True)
+    builder.finish()
+    if builder.block.regs.frames_started != started + 1:
+        raise RuntimeError(f"{builder.name}: the sync of the one-group frame was not taken")
+
+
+def full_scale_group(builder):
+    """Lanes at 127 or -128 that make as many samples as possible of a one-group frame saturate."""
+    best = (-1, None)
+    for pattern in range(16):
+        lanes = [127 if pattern >> i & 1 else -128 for i in range(4)]
+        trial = copy.deepcopy(builder)
+        trial.session.cycle_hook = None
+        one_group_frame(trial, lanes)
+        if trial.block.sat_count > best[0]:
+            best = (trial.block.sat_count, lanes)
+        if best[0] == 4:
+            break
+    return best
+
+
+def set_lanes(signal, n, lanes):
+    signal.samples[4 * n:4 * n + 4] = lanes
+
+
+def case_saturate(args):
+    builder = CaseBuilder("saturate", args.seed, args.ntaps)
+    builder.gain = SATURATE_GAIN
+    session = builder.session
+    tally = SaturationTally(builder.block)
+    session.cycle_hook = tally
+    start(builder, SATURATE_LEN)
+
+    # capture, upper side, then both sides, back to back
+    for index in range(3):
+        session.comment(f"frame {index + 1}")
+        builder.frame()
+        if index < 2:
+            builder.wait_armed()
+            report_saturation(builder, f"frame {index + 1}")
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 3")
+
+    # Abort once the stream has drained, so that the frame takes the same
+    # groups however long ABORT takes to cross.
+    role, _ = builder.frame_plan()
+    session.comment("frame 4, aborted")
+    builder.frame(groups=SATURATE_ABORT_GROUP, cut=True)
+    builder.captured[role.cap_set] = None
+    builder.finish()
+    session.write(ADDR_CTRL, ABORT)
+    session.wait(16)
+    builder.traffic(64)
+    builder.finish()
+    session.poll_active()
+    session.snapshot()
+    report_saturation(builder, "frame 4")
+    aborted = builder.block.sat_count
+    session.write(ADDR_CTRL, RUN)
+    session.wait(20)
+
+    # the upper set is stale after the abort
+    session.comment("frame 5")
+    builder.frame()
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 5")
+
+    # frame of one group at full scale
+    session.comment("FRAME_LEN 1")
+    session.write(ADDR_CTRL, 0)
+    session.write(ADDR_FRAME_LEN, 1)
+    session.write(ADDR_CTRL, RUN)
+    session.wait(20)
+    single, lanes = full_scale_group(builder)
+    session.comment("frame 6, one group")
+    one_group_frame(builder, lanes)
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 6")
+
+    # read-domain reset in the middle of frame 7, the sector goes on without its sync
+    session.comment(f"FRAME_LEN {SATURATE_LEN}")
+    session.write(ADDR_CTRL, 0)
+    session.write(ADDR_FRAME_LEN, SATURATE_LEN)
+    session.write(ADDR_CTRL, RUN)
+    session.wait(20)
+
+    def on_group(n, cycle):
+        if n == SATURATE_RESET_GROUP:
+            session.comment("read-domain reset")
+            session.read_reset(3)
+
+    role, _ = builder.frame_plan()
+    session.comment("frame 7")
+    builder.frame(on_group=on_group, cut=True)
+    builder.captured[role.cap_set] = None
+    builder.finish()
+    session.wait(48)
+    session.comment("the snapshot of frame 6 is still read")
+    session.read(ADDR_SAT_COUNT)
+    session.snapshot()
+    report_saturation(builder, "after the reset")
+
+    # capture, then the upper side from cleared taps, back to back
+    for index in range(7, 9):
+        session.comment(f"frame {index + 1}")
+        builder.frame()
+        if index < 8:
+            builder.wait_armed()
+            report_saturation(builder, f"frame {index + 1}")
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 9")
+    session.cycle_hook = None
+
+    print("  output samples of the frames: " + ", ".join(f"{count} {kind}" for kind, count in tally.counts.items()))
+    missing = [kind for kind, count in tally.counts.items() if count == 0]
+    if missing:
+        raise RuntimeError(f"saturate: no sample {', '.join(missing)}")
+    if single == 0 or aborted == 0:
+        raise RuntimeError(f"saturate: {single} saturated in the one-group frame, {aborted} in the aborted frame")
+    return [builder]
+
+
+def gains_frames(builder, gains, label):
+    """A RUN cycle to new gains, then frames back to back; the count of each frame."""
+    session = builder.session
+    session.comment(f"RUN cycle with GAINS {gains:08x}")
+    session.write(ADDR_CTRL, 0)
+    session.write(ADDR_GAINS, gains)
+    session.write(ADDR_CTRL, RUN)
+    session.wait(20)
+    counts = []
+    for index in range(SATURATE_GAINS_FRAMES):
+        session.comment(f"frame {index + 4}")
+        builder.frame()
+        if index < SATURATE_GAINS_FRAMES - 1:
+            builder.wait_armed()
+        else:
+            end_with_snapshot(builder)
+        counts.append(builder.block.sat_count)
+        report_saturation(builder, f"frame {index + 4}, {label}")
+    return counts
+
+
+def case_saturate_gains(args):
+    builder = CaseBuilder("saturate_gains", args.seed, args.ntaps)
+    session = builder.session
+    tally = SaturationTally(builder.block)
+    session.cycle_hook = tally
+    start(builder, SATURATE_GAINS_LEN)
+
+    # capture, upper side, then both sides at the reset gains
+    for index in range(3):
+        session.comment(f"frame {index + 1}")
+        builder.frame()
+        if index < 2:
+            builder.wait_armed()
+            report_saturation(builder, f"frame {index + 1}")
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 3")
+
+    # play the same frames at the reset gains on a copy, which must not saturate
+    reference = copy.deepcopy(builder)
+    reference.session.cycle_hook = None
+    reference.session.record = False
+    kept = gains_frames(reference, make_gains(RESET_MU, RESET_KP, RESET_KI, RESET_KC), "reset gains")
+    counts = gains_frames(builder, SATURATE_LOOP_GAINS, "loop gains")
+
+    # The count of the last frame must hold through the RUN cycle and the
+    # configuration copy, up to the next frame start.
+    last = builder.block.sat_count
+    session.comment("RUN cycle back to the reset gains")
+    session.write(ADDR_CTRL, 0)
+    session.write(ADDR_GAINS, make_gains(RESET_MU, RESET_KP, RESET_KI, RESET_KC))
+    session.write(ADDR_CTRL, RUN)
+    session.wait(20)
+    if builder.block.copy is None:
+        raise RuntimeError("saturate_gains: no configuration copy after the RUN cycle")
+    session.comment("snapshot after the copy, before the next frame")
+    session.snapshot()
+    held = builder.block.regs.snapshot[ADDR_SAT_COUNT]
+    report_saturation(builder, "after the copy")
+    session.comment("frame 8")
+    builder.frame()
+    end_with_snapshot(builder)
+    report_saturation(builder, "frame 8")
+    session.cycle_hook = None
+
+    print("  output samples of the frames: " + ", ".join(f"{count} {kind}" for kind, count in tally.counts.items()))
+    print(f"  the same frames at the reset gains: {kept}")
+    if any(kept) or 0 in counts:
+        raise RuntimeError(f"saturate_gains: counts {counts} at the loop gains and {kept} at the reset gains")
+    if tally.counts["above 127"] == 0 or tally.counts["below -128"] == 0:
+        raise RuntimeError("saturate_gains: the loop gains did not saturate in both directions")
+    if held != last:
+        raise RuntimeError(f"saturate_gains: the snapshot after the copy reads {held}, the last frame counted {last}")
+    return [builder]
+
+
 class ClipTally:
     """Rounded output samples of the groups that frames took, above 127 and below -128."""
 
@@ -547,6 +815,8 @@
     "histmax": case_histmax,
     "rdreset": case_rdreset,
     "reconfig": case_reconfig,
+    "saturate": case_saturate,
+    "saturate_gains": case_saturate_gains,
 }
 SEEDS = {name: index + 1 for index, name in enumerate(CASES)}
 
diff -ru a/model/itic_model.py b/model/itic_model.py
--- a/model/itic_model.py	2026-12-23 04:48:54.856057826 +0000
+++ b/model/itic_model.py	2026-12-23 04:48:54.860906720 +0000
@@ -27,6 +27,7 @@
 ADDR_LOCK_THR = 0x030
 ADDR_SNAP = 0x040
 ADDR_SNAP_SIDE = (0x100, 0x180)
+ADDR_SAT_COUNT = 0x1D0
 ID_VALUE = 0x49544943
 
 # Gains at reset: MU, KP, KI, KC and the lock threshold
@@ -490,6 +491,7 @@
         self.frame_len = 0
         self.last_out_cycle = None
         self.capture = None
+        self.sat_count = 0
 
     # configuration copy and drop
     def update_copy(self):
@@ -527,6 +529,7 @@
         self.active = True
         self.taken = 0
         self.frame_len = cfg.frame_len
+        self.sat_count = 0
 
         # SYNC_MISSED and the stale flags describe the frame that started last
         self.sync_missed = 0
@@ -559,11 +562,14 @@
         outputs = (self.out_valid, self.out_data)
         cfg = self.copy if self.copy is not None else self.last_cfg
 
-        # output register (edge 7)
+        # output register (edge 7), counting the samples that saturate
         group = self.subtract
         if group is not None:
+            rounded = [(d + 4) >> 3 for d in group.diff]
             self.out_valid = 1
-            self.out_data = pack_lanes([sat((d + 4) >> 3, 8) for d in group.diff])
+            self.out_data = pack_lanes([sat(r, 8) for r in rounded])
+            if group.in_frame:
+                self.sat_count += sum(1 for r in rounded if sat(r, 8) != r)
         else:
             self.out_valid = 0
 
@@ -681,6 +687,7 @@
         words = {}
         for side, base in zip(self.sides, ADDR_SNAP_SIDE):
             words.update(side.snapshot_words(base, self.sync_missed))
+        words[ADDR_SAT_COUNT] = self.sat_count & 0xFFFF
         self.regs.snapshot = words
         self.regs.snap_busy = 0
         self.regs.snap_valid = 1
