diff -ruN a/tb/hibiscus_prc_tb.sv b/tb/hibiscus_prc_tb.sv
--- a/tb/hibiscus_prc_tb.sv
+++ b/tb/hibiscus_prc_tb.sv
@@ -185,6 +185,14 @@
     if (out_data !== want_data)
       error($sformatf("out_data differs:%s", feed_diff(out_data, want_data)));
 
+    // symmetric range, whatever the case expects
+    if (out_valid === 1'b1)
+      for (int s = 0; s < 16; s++)
+        if (out_data[12*s +: 12] === 12'h800) begin
+          error($sformatf("out_data carries 0x800 in feed %0d %s", s / 2, (s % 2) ? "Q" : "I"));
+          break;
+        end
+
     // exactly LAT after an accepted beat
     if (out_valid === 1'b1 && !result_due[at])
       error("result with no accepted beat 88 cycles before");
@@ -420,7 +428,7 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME");
     else begin
-      case_dir = {"tests/cases/", test_name, "/"};
+      case_dir = {"build/eco1/src/tests/cases/", test_name, "/"};
       load_case();
     end
     if (!aborted)
