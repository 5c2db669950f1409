diff -ruN a/rtl/hib_outbuf.sv b/rtl/hib_outbuf.sv
--- a/rtl/hib_outbuf.sv
+++ b/rtl/hib_outbuf.sv
@@ -57,6 +57,19 @@
     result <= rounded;
   end
 
+  // Symmetric range (release 1.1): a sample of -2048 leaves the block as
+  // -2047, so that every sample can be negated or conjugated without overflow
+
+  logic [191:0] result_symmetric;
+
+  for (genvar s = 0; s < 16; s++) begin : g_symmetric
+    assign result_symmetric[12*s +: 12] = symmetric(result[12*s +: 12]);
+  end
+
+  function automatic logic [11:0] symmetric(logic [11:0] sample);
+    return (sample == 12'h800) ? 12'h801 : sample;
+  endfunction
+
   // Release: count the cycles to a + 88; results with a wait of 22 or 23 skip the SRAM
 
   logic [4:0] countdown;
@@ -96,7 +109,7 @@
       .scan_en (scan_en),
       .wr_en   (written),
       .wr_addr (pending_addr),
-      .wr_data (result[64*k +: 64]),
+      .wr_data (result_symmetric[64*k +: 64]),
       .rd_en   (buffered && countdown == 5'd2),
       .rd_addr (pending_addr),
       .rd_data (read_data[64*k +: 64])
@@ -128,7 +141,7 @@
   always_ff @(posedge out_clk) begin
     out_sof <= release_now && !rst && pending_sof;
     out_parity <= pending_parity;
-    out_data <= (release_now && !rst) ? (buffered ? read_data : result) : 192'd0;
+    out_data <= (release_now && !rst) ? (buffered ? read_data : result_symmetric) : 192'd0;
   end
 
 endmodule
