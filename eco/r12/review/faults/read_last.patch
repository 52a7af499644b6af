diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -101,7 +101,7 @@
 
   clock_gate u_read_clock_gate (
     .clk         (clk),
-    .enable      (macro_ren),
+    .enable      (macro_ren && (bist_running || ren_d)),
     .test_enable (scan_en),
     .gated_clk   (macro_rclk)
   );
