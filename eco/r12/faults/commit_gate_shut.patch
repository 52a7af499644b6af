# deliberate test bug: the write port's clock gate of the first tap's live table is held shut while COMMIT runs
# The commit then leaves that table unchanged, which the bench must catch.
--- a/rtl/chain/dpd_chain.sv
+++ b/rtl/chain/dpd_chain.sv
@@ -225,6 +225,7 @@
     .rst_n        (rst_n),
     .test_mode    (test_mode),
     .scan_en      (scan_en),
+    .write_gate_off (1'b0),
     .raddr_d      (delay_raddr_d),
     .ren_d        (delay_ren_d),
     .waddr_d      (delay_waddr_d),
@@ -312,6 +313,7 @@
       .rst_n        (rst_n),
       .test_mode    (test_mode),
       .scan_en      (scan_en),
+      .write_gate_off (1'b0),
       .raddr_d      (shadow_raddr_d),
       .ren_d        (shadow_ren_d),
       .waddr_d      (shadow_waddr_d),
@@ -332,6 +334,7 @@
       .rst_n        (rst_n),
       .test_mode    (test_mode),
       .scan_en      (scan_en),
+      .write_gate_off (commit_busy && m == 0),
       .raddr_d      (live_raddr_d[m*6 +: 6]),
       .ren_d        (live_ren_d[m]),
       .waddr_d      (live_waddr_d[m*6 +: 6]),
--- a/rtl/chain/dpd_memory_wrapper.sv
+++ b/rtl/chain/dpd_memory_wrapper.sv
@@ -7,6 +7,7 @@
   input  logic                  rst_n,
   input  logic                  test_mode,
   input  logic                  scan_en,
+  input  logic                  write_gate_off,
   input  logic [ADDR_WIDTH-1:0] raddr_d,
   input  logic                  ren_d,
   input  logic [ADDR_WIDTH-1:0] waddr_d,
@@ -108,7 +109,7 @@
 
   clock_gate u_write_clock_gate (
     .clk         (clk),
-    .enable      (macro_wen),
+    .enable      (macro_wen && !write_gate_off),
     .test_enable (scan_en),
     .gated_clk   (macro_wclk)
   );
