diff -ruN a/tb/hibiscus_prc_tb.sv b/tb/hibiscus_prc_tb.sv
--- a/tb/hibiscus_prc_tb.sv
+++ b/tb/hibiscus_prc_tb.sv
@@ -428,7 +428,7 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME");
     else begin
-      case_dir = {"tests/cases/", test_name, "/"};
+      case_dir = {"build/eco2/src/tests/cases/", test_name, "/"};
       load_case();
     end
     if (!aborted)
