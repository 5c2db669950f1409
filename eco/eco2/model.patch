diff -ruN a/model/hibiscus_prc.py b/model/hibiscus_prc.py
--- a/model/hibiscus_prc.py
+++ b/model/hibiscus_prc.py
@@ -315,14 +315,19 @@
 
 
 def update_backoff(frame, backoffs):
+    """Step each gain down above the budget and up at no clips, and hold it in between.
+
+    A held gain is not bounded again, so a backoff_min raised above it acts
+    only at the beam's next step."""
     result = []
     for j, b in enumerate(backoffs):
         home = (frame.home_feed >> (3 * j)) & 7
-        if frame.clips[home] > frame.clip_budget:
-            t = (b * frame.step_down) >> 16
-        else:
-            t = b + frame.step_up
-        result.append(min(0x8000, max(frame.backoff_min, t)))
+        count = frame.clips[home]
+        if count > frame.clip_budget:
+            b = min(0x8000, max(frame.backoff_min, (b * frame.step_down) >> 16))
+        elif count == 0:
+            b = min(0x8000, max(frame.backoff_min, b + frame.step_up))
+        result.append(b)
     return result
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,7 +9,8 @@
 
 from model import seed_table  # noqa: E402
 from model.hibiscus_prc import (  # noqa: E402
-    Precoder, clip, coef_word, commit_word, lane, reg_word, round_output, vector_word)
+    Precoder, Registers, clip, coef_word, commit_word, lane, reg_word, round_output,
+    update_backoff, vector_word)
 
 LAT = 88
 
@@ -474,6 +475,94 @@
         check(False, "vector on an unwritten set raises")
 
 
+def closing_frame(clips, clip_budget, backoff_min=0x2000, step_down=0xC000, step_up=0x0400):
+    registers = Registers()
+    registers.clip_budget = clip_budget
+    registers.backoff_min = backoff_min
+    registers.step_down = step_down
+    registers.step_up = step_up
+    frame = registers.frame(0, [0x8000] * 8)
+    frame.clips = list(clips)
+    return frame
+
+
+def test_backoff_rule():
+    # counts 0, 1, the budget, the budget + 1 and 0xFFFF against a budget of 5
+    frame = closing_frame([0, 1, 5, 6, 0xFFFF, 2, 4, 0], 5)
+    result = update_backoff(frame, [0x4000] * 8)
+    wanted = [0x4400, 0x4000, 0x4000, 0x3000, 0x3000, 0x4000, 0x4000, 0x4400]
+    check(result == wanted, f"budget 5: gains {[hex(b) for b in result]}")
+
+    # home feeds route one count to several beams
+    frame.home_feed = sum(feed << (3 * j) for j, feed in enumerate((1, 1, 0, 0, 3, 3, 2, 2)))
+    result = update_backoff(frame, [0x4000, 0x5000] * 4)
+    wanted = [0x4000, 0x5000, 0x4400, 0x5400, 0x3000, 0x3C00, 0x4000, 0x5000]
+    check(result == wanted, f"home feeds: gains {[hex(b) for b in result]}")
+
+    # a budget of 0 leaves no hold band, as in release 1.4
+    frame = closing_frame([0, 1, 2, 0xFFFF, 0, 1, 0, 1], 0)
+    result = update_backoff(frame, [0x4000] * 8)
+    wanted = [0x4400, 0x3000, 0x3000, 0x3000, 0x4400, 0x3000, 0x4400, 0x3000]
+    check(result == wanted, f"budget 0: gains {[hex(b) for b in result]}")
+
+    # a budget of 0xFFFF never steps down, and holds every count from 1
+    frame = closing_frame([0, 1, 0xFFFE, 0xFFFF, 0, 0x100, 0x1000, 0x10], 0xFFFF)
+    result = update_backoff(frame, [0x4000] * 8)
+    wanted = [0x4400, 0x4000, 0x4000, 0x4000, 0x4400, 0x4000, 0x4000, 0x4000]
+    check(result == wanted, f"budget 0xFFFF: gains {[hex(b) for b in result]}")
+
+    # a held gain stays below a raised backoff_min, and a step takes it to the floor
+    frame = closing_frame([1, 3, 0, 4, 1, 0, 4, 3], 3, backoff_min=0x3000)
+    result = update_backoff(frame, [0x2000] * 8)
+    wanted = [0x2000, 0x2000, 0x3000, 0x3000, 0x2000, 0x3000, 0x3000, 0x2000]
+    check(result == wanted, f"raised backoff_min: gains {[hex(b) for b in result]}")
+
+    # steps up stop at 0x8000, and a held 0x8000 stays
+    frame = closing_frame([0, 0, 0, 2, 0, 0, 2, 0], 2, step_up=0xFFFF)
+    result = update_backoff(frame, [0x7FFF, 0x8000, 0x0001, 0x8000, 0x2000, 0x4000, 0x2001, 0x7000])
+    wanted = [0x8000, 0x8000, 0x8000, 0x8000, 0x8000, 0x8000, 0x2001, 0x8000]
+    check(result == wanted, f"cap at 0x8000: gains {[hex(b) for b in result]}")
+    frame = closing_frame([0] * 8, 2, step_up=0x0400)
+    result = update_backoff(frame, [0x7C00, 0x7C01, 0x7FFF, 0x8000, 0x7BFF, 0x2000, 0x3000, 0x7000])
+    wanted = [0x8000, 0x8000, 0x8000, 0x8000, 0x7FFF, 0x2400, 0x3400, 0x7400]
+    check(result == wanted, f"cap at 0x8000 near the top: gains {[hex(b) for b in result]}")
+
+
+def test_hold_band():
+    bench = Bench()
+    model = bench.model
+    for f in range(8):
+        bench.config(reg_word(0x08 + f, 0x1000))
+    bench.load_set(0, identity((16384, 0)), uniform((0, 0)))
+    bench.idle(2)
+
+    # F = 0 leaves y = b s, and a loud vector clips in both passes
+    loud, quiet = [(1024, 0)] * 8, [(200, 0)] * 8
+    plan = [(0, [loud] * 4), (8, [loud] * 4), (8, [quiet] * 4), (6, [loud] * 4),
+            (8, [loud] + [quiet] * 3), (8, [quiet] * 4), (8, [quiet] * 4), (8, [quiet] * 4)]
+    gains = []
+    firsts = []
+    for budget, frame in plan:
+        bench.config(reg_word(0x12, budget))
+        for k, samples in enumerate(frame):
+            cycle = bench.vector(samples, sof=int(k == 0))
+            if k == 0:
+                gains.append(model.frame.backoff[0])
+                firsts.append(cycle)
+            bench.idle(23 if k < 3 else 22)
+    bench.run_to(model.cycle + LAT + 20)
+
+    # clips of 8, 8, 0, 8 and 2 step down, hold, step up, step down and hold
+    clips = [record["clips"][0] for record in model.records if record["frame"] != 31]
+    check(clips[:6] == [8, 8, 0, 8, 2, 0], f"hold band: clips {clips}")
+    wanted = [0x8000, 0x8000, 0x7800, 0x7800, 0x7900, 0x7170, 0x7170, 0x7270]
+    check(gains == wanted, f"hold band: gains {[hex(b) for b in gains]}")
+
+    # the held gain shows in the results of frame 3
+    y = feed_samples(bench.outputs[firsts[3] + LAT])
+    check(y == [(960, 0)] * 8, f"hold band: frame 3 output {y[0]}")
+
+
 def test_speed():
     bench = Bench()
     bench.load_set(0, uniform((3000, -2000)), uniform((1000, 500)))
@@ -491,7 +580,8 @@
     tests = [test_seed_table, test_output_rounding, test_symmetric_range, test_overflow,
              test_clip_magnitude, test_spacing,
              test_commit_and_stale, test_frames_and_telemetry, test_telemetry_slots, test_record_lost,
-             test_record_cut_by_reset, test_bank_free, test_reset, test_unknown_coefficients, test_speed]
+             test_record_cut_by_reset, test_bank_free, test_reset, test_unknown_coefficients,
+             test_backoff_rule, test_hold_band, test_speed]
     for test in tests:
         before = len(FAILURES)
         print(f"{test.__name__} ...")
