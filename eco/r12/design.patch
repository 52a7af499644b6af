diff -ruN '--exclude=__pycache__' base/rtl/chain/dpd_memory_wrapper.sv src/rtl/chain/dpd_memory_wrapper.sv
--- base/rtl/chain/dpd_memory_wrapper.sv
+++ src/rtl/chain/dpd_memory_wrapper.sv
@@ -94,11 +94,30 @@
   assign macro_wen   = bist_running ? bist_wen : wen_q;
   assign macro_wdata = bist_running ? bist_wdata : wdata_q;
 
+  // Gate each port's clock to its access cycles
+  // The kit's view charges a port's clock edges whether or not the port is enabled, so an idle port's clock is stopped.
+  logic macro_rclk;
+  logic macro_wclk;
+
+  clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (macro_ren),
+    .test_enable (scan_en),
+    .gated_clk   (macro_rclk)
+  );
+
+  clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (macro_wen),
+    .test_enable (scan_en),
+    .gated_clk   (macro_wclk)
+  );
+
   // Macro
   if (ADDR_WIDTH == 7) begin : gen_delay
     fakeregfile_128x64 u_macro (
-      .rclk      (clk),
-      .wclk      (clk),
+      .rclk      (macro_rclk),
+      .wclk      (macro_wclk),
       .ren_in    (macro_ren),
       .wen_in    (macro_wen),
       .raddr_in  (macro_raddr),
@@ -109,8 +128,8 @@
     );
   end else begin : gen_table
     fakeregfile_64x64 u_macro (
-      .rclk      (clk),
-      .wclk      (clk),
+      .rclk      (macro_rclk),
+      .wclk      (macro_wclk),
       .ren_in    (macro_ren),
       .wen_in    (macro_wen),
       .raddr_in  (macro_raddr),
