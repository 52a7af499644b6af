--- a/rtl/chain/dpd_commit_sequencer.sv
+++ b/rtl/chain/dpd_commit_sequencer.sv
@@ -53,7 +53,7 @@
 
   // Write every live table from the shadow read data
   assign live_waddr_d = {NUM_TAPS{bin_pipe[2]}};
-  assign live_wen_d   = {NUM_TAPS{valid_pipe[2]}};
+  assign live_wen_d   = {valid_pipe[2] && bin_pipe[2] != 6'd63, {(NUM_TAPS-1){valid_pipe[2]}}};
   assign live_wdata_d = shadow_rdata_q;
   assign last_write   = valid_pipe[2] && (bin_pipe[2] == 6'd63);
 
