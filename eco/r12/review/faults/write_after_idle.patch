diff -ruN base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -94,6 +94,17 @@
   assign macro_wen   = bist_running ? bist_wen : wen_q;
   assign macro_wdata = bist_running ? bist_wdata : wdata_q;
 
+  // Keep the write gate shut for the first access after 16 idle cycles
+  logic [4:0] write_idle;
+
+  always_ff @(posedge clk) begin
+    if (macro_wen) begin
+      write_idle <= 5'd0;
+    end else if (write_idle != 5'd16) begin
+      write_idle <= write_idle + 5'd1;
+    end
+  end
+
   // Gate each port's clock to its access cycles
   // The kit's view charges a port's clock edges whether or not the port is enabled, so an idle port's clock is stopped.
   logic macro_rclk;
@@ -108,7 +119,7 @@
 
   clock_gate u_write_clock_gate (
     .clk         (clk),
-    .enable      (macro_wen),
+    .enable      (macro_wen && write_idle != 5'd16),
     .test_enable (scan_en),
     .gated_clk   (macro_wclk)
   );
