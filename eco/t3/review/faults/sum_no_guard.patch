--- a/rtl/chain/dpd_predistorter.sv
+++ b/rtl/chain/dpd_predistorter.sv
@@ -18,7 +18,7 @@
 );
 
   // Two guard bits keep the tap sum from wrapping for up to four taps
-  localparam int SUM_WIDTH = 33;
+  localparam int SUM_WIDTH = 31;
 
   logic [11:1]       sample_valid;
   logic [10:3]       sample_tables_valid;
