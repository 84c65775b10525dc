diff -ruN a/rtl/top/pre_cdc.sv b/rtl/top/pre_cdc.sv
--- a/rtl/top/pre_cdc.sv
+++ b/rtl/top/pre_cdc.sv
@@ -139,12 +139,13 @@
 
   cg_clock_gate u_count_gate (
     .clk         (hclk),
-    .enable      (acknowledge_seen | core_reset),
+    .enable      ((done & hresetn) | core_reset),
     .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
 
-  // taken while the acknowledge is seen, when the core holds them still
+  // taken in the cycle in which the register port sets DONE: done, with hresetn high. A run that ends
+  // without DONE leaves them as they were. The core holds them still while it acknowledges.
   always_ff @(posedge count_clk) begin
     if (core_reset) begin
       row_cycles    <= 16'd0;
