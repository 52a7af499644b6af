diff -ruN '--exclude=__pycache__' base/designs/dpd_array.json src/designs/dpd_array.json
--- base/designs/dpd_array.json
+++ src/designs/dpd_array.json
@@ -1,5 +1,5 @@
 {
-  "top": "dpd_array",
+  "top": "dpd_array_t3",
   "files": [
     "rtl/chain/dpd_pkg.sv",
     "rtl/common/cdc_sync.sv",
@@ -90,7 +90,7 @@
   "macros": [
     "fakeregfile_64x64",
     "fakeregfile_128x64",
-    "dpd_chain"
+    "dpd_chain_t3"
   ],
   "platform": "asap7",
   "flow": {
diff -ruN '--exclude=__pycache__' base/designs/dpd_chain.json src/designs/dpd_chain.json
--- base/designs/dpd_chain.json
+++ src/designs/dpd_chain.json
@@ -1,5 +1,5 @@
 {
-  "top": "dpd_chain",
+  "top": "dpd_chain_t3",
   "files": [
     "rtl/chain/dpd_pkg.sv",
     "rtl/common/cdc_sync.sv",
diff -ruN '--exclude=__pycache__' base/rtl/chain/dpd_chain.sv src/rtl/chain/dpd_chain.sv
--- base/rtl/chain/dpd_chain.sv
+++ src/rtl/chain/dpd_chain.sv
@@ -1,6 +1,6 @@
 // Predistorter partition
 
-module dpd_chain #(
+module dpd_chain_t3 #(
   parameter int NUM_TAPS = dpd_pkg::DPD_NUM_TAPS,
   localparam int NUM_MACROS = 2 * NUM_TAPS + 1
 ) (
diff -ruN '--exclude=__pycache__' base/rtl/chain/dpd_pkg.sv src/rtl/chain/dpd_pkg.sv
--- base/rtl/chain/dpd_pkg.sv
+++ src/rtl/chain/dpd_pkg.sv
@@ -3,7 +3,7 @@
 package dpd_pkg;
 
   // Memory taps of every partition; the top derives its macro count from this value
-  parameter int DPD_NUM_TAPS = 2;
+  parameter int DPD_NUM_TAPS = 3;
 
   parameter int DPD_NUM_MACROS = 2 * DPD_NUM_TAPS + 1;
 
diff -ruN '--exclude=__pycache__' base/rtl/top/dpd_array.sv src/rtl/top/dpd_array.sv
--- base/rtl/top/dpd_array.sv
+++ src/rtl/top/dpd_array.sv
@@ -1,6 +1,6 @@
 // Predistortion array top
 
-module dpd_array (
+module dpd_array_t3 (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         axil_rst_n,
@@ -537,7 +537,7 @@
 
   // Partitions, south to north, with the receive bus passed from each to the next
 
-  dpd_chain u_chain0 (
+  dpd_chain_t3 u_chain0 (
     .clk               (clk),
     .rst_n             (chain_rst_n[0]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[27:0]),
@@ -568,7 +568,7 @@
     .rx_out_valid      (receive_valid[0])
   );
 
-  dpd_chain u_chain1 (
+  dpd_chain_t3 u_chain1 (
     .clk               (clk),
     .rst_n             (chain_rst_n[1]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[55:28]),
@@ -599,7 +599,7 @@
     .rx_out_valid      (receive_valid[1])
   );
 
-  dpd_chain u_chain2 (
+  dpd_chain_t3 u_chain2 (
     .clk               (clk),
     .rst_n             (chain_rst_n[2]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[83:56]),
@@ -630,7 +630,7 @@
     .rx_out_valid      (receive_valid[2])
   );
 
-  dpd_chain u_chain3 (
+  dpd_chain_t3 u_chain3 (
     .clk               (clk),
     .rst_n             (chain_rst_n[3]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[111:84]),
@@ -661,7 +661,7 @@
     .rx_out_valid      (receive_valid[3])
   );
 
-  dpd_chain u_chain4 (
+  dpd_chain_t3 u_chain4 (
     .clk               (clk),
     .rst_n             (chain_rst_n[4]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[139:112]),
@@ -692,7 +692,7 @@
     .rx_out_valid      (receive_valid[4])
   );
 
-  dpd_chain u_chain5 (
+  dpd_chain_t3 u_chain5 (
     .clk               (clk),
     .rst_n             (chain_rst_n[5]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[167:140]),
@@ -723,7 +723,7 @@
     .rx_out_valid      (receive_valid[5])
   );
 
-  dpd_chain u_chain6 (
+  dpd_chain_t3 u_chain6 (
     .clk               (clk),
     .rst_n             (chain_rst_n[6]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[195:168]),
@@ -754,7 +754,7 @@
     .rx_out_valid      (receive_valid[6])
   );
 
-  dpd_chain u_chain7 (
+  dpd_chain_t3 u_chain7 (
     .clk               (clk),
     .rst_n             (chain_rst_n[7]),
     .s_axis_tx_tdata   (s_axis_tx_tdata[223:196]),
diff -ruN '--exclude=__pycache__' base/rtl/top/tap_controller.sv src/rtl/top/tap_controller.sv
--- base/rtl/top/tap_controller.sv
+++ src/rtl/top/tap_controller.sv
@@ -38,7 +38,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] BIST_START = 4'b1000;
   localparam logic [3:0] BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0D9DA001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1D9DA001;
 
   tap_state_t              state;
   tap_state_t              next_state;
diff -ruN '--exclude=__pycache__' base/tb/bist_final_tb.sv src/tb/bist_final_tb.sv
--- base/tb/bist_final_tb.sv
+++ src/tb/bist_final_tb.sv
@@ -48,7 +48,7 @@
   always #(CLK_HALF) clk = ~clk;
   always #(TCK_PERIOD / 2.0) tck = ~tck;
 
-  dpd_array dut (
+  dpd_array_t3 dut (
     .clk (clk),
     .rst_n (rst_n),
     .axil_rst_n (axil_rst_n),
diff -ruN '--exclude=__pycache__' base/tb/dpd_array_tb.sv src/tb/dpd_array_tb.sv
--- base/tb/dpd_array_tb.sv
+++ src/tb/dpd_array_tb.sv
@@ -109,7 +109,7 @@
   logic [67:0] scan_in = '0;
   logic [67:0] scan_out;
 
-  dpd_array dut (
+  dpd_array_t3 dut (
     .clk (clk),
     .rst_n (rst_n),
     .axil_rst_n (axil_rst_n),
diff -ruN '--exclude=__pycache__' base/tb/dpd_array_xcheck_tb.sv src/tb/dpd_array_xcheck_tb.sv
--- base/tb/dpd_array_xcheck_tb.sv
+++ src/tb/dpd_array_xcheck_tb.sv
@@ -36,7 +36,7 @@
   logic tap_tdo_en;
   logic [67:0] scan_out;
 
-  dpd_array dut (
+  dpd_array_t3 dut (
     .clk (clk),
     .rst_n (rst_n),
     .axil_rst_n (axil_rst_n),
diff -ruN '--exclude=__pycache__' base/tb/dpd_chain_tb.sv src/tb/dpd_chain_tb.sv
--- base/tb/dpd_chain_tb.sv
+++ src/tb/dpd_chain_tb.sv
@@ -85,7 +85,7 @@
   logic [255:0] rx_out_data;
   logic rx_out_valid;
 
-  dpd_chain dut (
+  dpd_chain_t3 dut (
     .clk (clk),
     .rst_n (rst_n),
     .s_axis_tx_tdata (s_axis_tx_tdata),
diff -ruN '--exclude=__pycache__' base/tb/scan_shift_tb.sv src/tb/scan_shift_tb.sv
--- base/tb/scan_shift_tb.sv
+++ src/tb/scan_shift_tb.sv
@@ -61,7 +61,7 @@
 
   // Design under test, every other input held low
 `ifdef ARRAY_LEVEL
-  dpd_array dut (
+  dpd_array_t3 dut (
     .clk (clk),
     .rst_n (1'b1),
     .axil_rst_n (1'b1),
@@ -107,7 +107,7 @@
     .scan_out (scan_out)
   );
 `else
-  dpd_chain dut (
+  dpd_chain_t3 dut (
     .clk (clk),
     .rst_n (1'b1),
     .s_axis_tx_tdata ('0),
