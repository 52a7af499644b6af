diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -108,7 +108,7 @@
 
   clock_gate u_write_clock_gate (
     .clk         (clk),
-    .enable      (macro_wen),
+    .enable      (macro_wen && (bist_running || wen_d)),
     .test_enable (scan_en),
     .gated_clk   (macro_wclk)
   );
