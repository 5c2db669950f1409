diff -ruN a/model/hibiscus_prc.py b/model/hibiscus_prc.py
--- a/model/hibiscus_prc.py
+++ b/model/hibiscus_prc.py
@@ -88,10 +88,11 @@
 
 
 def round_output(v):
+    """Round half to even, then saturate to the symmetric range -2047 to +2047."""
     quotient, remainder = v >> 14, v & ((1 << 14) - 1)
     if remainder > (1 << 13) or (remainder == (1 << 13) and quotient & 1):
         quotient += 1
-    return saturate(quotient, 12)
+    return max(-2047, saturate(quotient, 12))
 
 
 def precode(symbols, precoding, feedback, gains, thresholds, backoffs):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -94,10 +94,45 @@
 def test_output_rounding():
     half = 1 << 13
     cases = {half: 0, 3 * half: 2, -half: 0, -3 * half: -2, half + 1: 1,
-             (2047 << 14) + half: 2047, -(2049 << 14): -2048, 88 << 25: 2047}
+             (2047 << 14) + half: 2047, -(2049 << 14): -2047, 88 << 25: 2047}
     for v, expected in cases.items():
         check(round_output(v) == expected, f"round_output({v}) = {round_output(v)}")
 
+    # symmetric range at both ends, and a tie that rounds to -2048
+    cases = {-(2049 << 14): -2047, -(2048 << 14): -2047, -(2047 << 14): -2047,
+             2047 << 14: 2047, 2048 << 14: 2047, -(2047 << 14) - half: -2047,
+             -(2047 << 14) - half + 1: -2047, -(2046 << 14) - half: -2046}
+    for v, expected in cases.items():
+        check(round_output(v) == expected, f"round_output({v}) = {round_output(v)}")
+
+
+def test_symmetric_range():
+    # P = 1 + j on the diagonal and F = 0 give y = (a - b, a + b) exactly
+    rounded = [(-2049, -2047), (-2047, -2049), (-2048, -2048), (2048, -2048),
+               (2047, 2047), (2047, -2047), (-2047, 2047), (2046, 2048)]
+    samples = [((i + q) // 2, (q - i) // 2) for i, q in rounded]
+    bench = Bench()
+    bench.load_set(0, identity((16384, 16384)), uniform((0, 0)))
+    bench.idle(2)
+    accept = bench.vector(samples, sof=1)
+    bench.idle(23)
+    bench.vector([(0, 0)] * 8, sof=1)
+    out = bench.run_to(accept + 24 + LAT)
+
+    result = bench.outputs[accept + LAT]
+    codes = [(result["out_data"] >> (24 * f) & 0xFFF, result["out_data"] >> (24 * f + 12) & 0xFFF)
+             for f in range(8)]
+    wanted = [(0x801, 0x801), (0x801, 0x801), (0x801, 0x801), (0x7FF, 0x801),
+              (0x7FF, 0x7FF), (0x7FF, 0x801), (0x801, 0x7FF), (0x7FE, 0x7FF)]
+    check(result["out_valid"] == 1, "symmetric range: result at a + 88")
+    check(codes == wanted, f"symmetric range codes {[(hex(i), hex(q)) for i, q in codes]}")
+    check(out["out_valid"] == 1, "symmetric range: second result")
+
+    # the frame power follows the clamped samples
+    record = next(record for record in bench.model.records if record["frame"] == 0)
+    power = [2 * 2047 ** 2] * 7 + [2046 ** 2 + 2047 ** 2]
+    check(record["power"] == power, f"symmetric range power {record['power']}")
+
 
 def test_overflow():
     precoding = uniform((-32768, 16384))
@@ -111,7 +146,7 @@
     check(x0 + 2 * w[0] >= 1 << 31, "overflow case needs the 33-bit add")
 
     for samples, expected, name in (([(-2048, -2048)] * 8, 0x7FF, "positive"),
-                                    ([(2047, 2047)] * 8, -0x800, "negative")):
+                                    ([(2047, 2047)] * 8, -2047, "negative")):
         bench = Bench()
         for f in range(8):
             bench.config(reg_word(0x08 + f, 0x4000))
@@ -453,7 +488,8 @@
 
 
 def main():
-    tests = [test_seed_table, test_output_rounding, test_overflow, test_clip_magnitude, test_spacing,
+    tests = [test_seed_table, test_output_rounding, test_symmetric_range, test_overflow,
+             test_clip_magnitude, test_spacing,
              test_commit_and_stale, test_frames_and_telemetry, test_telemetry_slots, test_record_lost,
              test_record_cut_by_reset, test_bank_free, test_reset, test_unknown_coefficients, test_speed]
     for test in tests:
