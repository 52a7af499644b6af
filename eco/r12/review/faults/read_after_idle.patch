diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -94,6 +94,17 @@
   assign macro_wen   = bist_running ? bist_wen : wen_q;
   assign macro_wdata = bist_running ? bist_wdata : wdata_q;
 
+  // Keep the read gate shut for the first access after 16 idle cycles
+  logic [4:0] read_idle;
+
+  always_ff @(posedge clk) begin
+    if (macro_ren) begin
+      read_idle <= 5'd0;
+    end else if (read_idle != 5'd16) begin
+      read_idle <= read_idle + 5'd1;
+    end
+  end
+
   // Gate each port's clock to its access cycles
   // The kit's view charges a port's clock edges whether or not the port is enabled, so an idle port's clock is stopped.
   logic macro_rclk;
@@ -101,7 +112,7 @@
 
   clock_gate u_read_clock_gate (
     .clk         (clk),
-    .enable      (macro_ren),
+    .enable      (macro_ren && read_idle != 5'd16),
     .test_enable (scan_en),
     .gated_clk   (macro_rclk)
   );
