--- a/rtl/chain/dpd_bin_update.sv
+++ b/rtl/chain/dpd_bin_update.sv
@@ -84,7 +84,7 @@
     reference_tap[0] <= reference;
     bin_tap[0] <= bin_now;
     frac_tap[0] <= frac_now;
-    for (int m = 1; m < NUM_TAPS; m++) begin
+    for (int m = 1; m < 2; m++) begin
       reference_tap[m] <= reference_tap[m-1];
       bin_tap[m] <= bin_tap[m-1];
       frac_tap[m] <= frac_tap[m-1];
