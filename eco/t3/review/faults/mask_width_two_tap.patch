--- a/rtl/top/tap_controller.sv
+++ b/rtl/top/tap_controller.sv
@@ -1,7 +1,7 @@
 // Test access port
 
 module tap_controller #(
-  parameter int MASK_WIDTH = dpd_pkg::DPD_NUM_CHAINS * dpd_pkg::DPD_NUM_MACROS,
+  parameter int MASK_WIDTH = dpd_pkg::DPD_NUM_CHAINS * 5,
   parameter int STATUS_WIDTH = 2 * MASK_WIDTH + dpd_pkg::DPD_NUM_CHAINS
 ) (
   input  logic                    tap_clock,
