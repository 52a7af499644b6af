--- a/rtl/chain/dpd_predistorter.sv
+++ b/rtl/chain/dpd_predistorter.sv
@@ -152,7 +152,7 @@
   end
 
   // Round, saturate and register the output
-  assign rounded_i = (SUM_WIDTH-12)'((sum_i_e10 + SUM_WIDTH'(2048)) >>> 12);
+  assign rounded_i = (SUM_WIDTH-12)'((sum_i_e10 + SUM_WIDTH'(2047)) >>> 12);
   assign rounded_q = (SUM_WIDTH-12)'((sum_q_e10 + SUM_WIDTH'(2048)) >>> 12);
 
   // The DAC has no valid input, so the word is zero in every cycle without a valid sample, reset included
