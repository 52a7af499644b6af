# deliberate test bug: the tap sum still adds only two taps, so the third tap's product is left out
# The partition and array benches must catch it against the model vectors, whose third-tap tables are not zero.
--- a/rtl/chain/dpd_predistorter.sv
+++ b/rtl/chain/dpd_predistorter.sv
@@ -140,7 +140,7 @@
   always_comb begin
     tap_sum_i = '0;
     tap_sum_q = '0;
-    for (int m = 0; m < NUM_TAPS; m++) begin
+    for (int m = 0; m < 2; m++) begin
       tap_sum_i = tap_sum_i + SUM_WIDTH'(signed'(product_e9[m][30:0]));
       tap_sum_q = tap_sum_q + SUM_WIDTH'(signed'(product_e9[m][61:31]));
     end
