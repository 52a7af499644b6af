diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -101,14 +101,14 @@
 
   clock_gate u_read_clock_gate (
     .clk         (clk),
-    .enable      (macro_ren),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (macro_rclk)
   );
 
   clock_gate u_write_clock_gate (
     .clk         (clk),
-    .enable      (macro_wen),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (macro_wclk)
   );
