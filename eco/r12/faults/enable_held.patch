# deliberate test bug: the read port's clock gate of every register file is held open, as in release 1.1
# The function is unchanged, so only the port clock check can catch it.
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -101,7 +101,7 @@
 
   clock_gate u_read_clock_gate (
     .clk         (clk),
-    .enable      (macro_ren),
+    .enable      (1'b1),
     .test_enable (scan_en),
     .gated_clk   (macro_rclk)
   );
