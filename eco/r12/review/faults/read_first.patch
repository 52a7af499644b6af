diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -94,6 +94,13 @@
   assign macro_wen   = bist_running ? bist_wen : wen_q;
   assign macro_wdata = bist_running ? bist_wdata : wdata_q;
 
+  // Open the read gate only from the second cycle of an access run
+  logic macro_ren_before;
+
+  always_ff @(posedge clk) begin
+    macro_ren_before <= macro_ren;
+  end
+
   // Gate each port's clock to its access cycles
   // The kit's view charges a port's clock edges whether or not the port is enabled, so an idle port's clock is stopped.
   logic macro_rclk;
@@ -101,7 +108,7 @@
 
   clock_gate u_read_clock_gate (
     .clk         (clk),
-    .enable      (macro_ren),
+    .enable      (macro_ren && macro_ren_before),
     .test_enable (scan_en),
     .gated_clk   (macro_rclk)
   );
