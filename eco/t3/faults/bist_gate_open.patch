# deliberate test bug: the test enable of every BIST engine's clock gate is tied high, as array mutant 26 does to one
# The engines then run on every clock edge while idle. No output changes, so only the clock gate check can catch it.
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -53,7 +53,7 @@
   clock_gate u_bist_clock_gate (
     .clk         (clk),
     .enable      (bist_enable),
-    .test_enable (scan_en | test_mode),
+    .test_enable (1'b1),
     .gated_clk   (bist_clk)
   );
 
