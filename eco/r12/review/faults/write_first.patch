diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -94,6 +94,13 @@
   assign macro_wen   = bist_running ? bist_wen : wen_q;
   assign macro_wdata = bist_running ? bist_wdata : wdata_q;
 
+  // Open the write gate only from the second cycle of an access run
+  logic macro_wen_before;
+
+  always_ff @(posedge clk) begin
+    macro_wen_before <= macro_wen;
+  end
+
   // Gate each port's clock to its access cycles
   // The kit's view charges a port's clock edges whether or not the port is enabled, so an idle port's clock is stopped.
   logic macro_rclk;
@@ -108,7 +115,7 @@
 
   clock_gate u_write_clock_gate (
     .clk         (clk),
-    .enable      (macro_wen),
+    .enable      (macro_wen && macro_wen_before),
     .test_enable (scan_en),
     .gated_clk   (macro_wclk)
   );
