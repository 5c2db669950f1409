diff -ruN a/rtl/hib_stats.sv b/rtl/hib_stats.sv
--- a/rtl/hib_stats.sv
+++ b/rtl/hib_stats.sv
@@ -327,6 +327,7 @@
   logic [2:0]  multiply_beam [2];
   logic [2:0]  select_beam [2];
   logic        multiply_over [2];
+  logic [3:0]  multiply_quiet [2];
   logic        select_over [2];
   logic [15:0] multiply_gain [2];
   logic [15:0] multiply_down [2];
@@ -359,7 +360,8 @@
     assign beam = {1'(lane), update_beam};
     assign home = bank_home_feed[close_bank][3*beam +: 3];
 
-    // Compare the home feed's clips with the budget
+    // Compare the home feed's clips with the budget, and test each group
+    // of four bits of the count for zero
     always_ff @(posedge clk)
       if (rst)
         multiply_valid[lane] <= 1'b0;
@@ -369,18 +371,22 @@
     always_ff @(posedge clk) begin
       multiply_beam[lane] <= beam;
       multiply_over[lane] <= clips[close_bank][home] > bank_clip_budget[close_bank];
+      for (int g = 0; g < 4; g++)
+        multiply_quiet[lane][g] <= clips[close_bank][home][4*g +: 4] == 4'd0;
       multiply_gain[lane] <= backoff[beam];
       multiply_down[lane] <= bank_step_down[close_bank];
       multiply_up[lane] <= bank_step_up[close_bank];
       multiply_min[lane] <= bank_backoff_min[close_bank];
     end
 
-    // Form both candidates
+    // Form both candidates. A count above the budget steps the gain down
+    // and a count of zero steps it up; a count from 1 to the budget holds
+    // it, so neither the write nor the gate's enable rises for the beam.
     always_ff @(posedge clk)
       if (rst)
         select_valid[lane] <= 1'b0;
       else
-        select_valid[lane] <= multiply_valid[lane];
+        select_valid[lane] <= multiply_valid[lane] && (multiply_over[lane] || multiply_quiet[lane] == 4'hF);
 
     always_ff @(posedge clk) begin
       select_beam[lane] <= multiply_beam[lane];
