--- a/rtl/chain/dpd_commit_sequencer.sv
+++ b/rtl/chain/dpd_commit_sequencer.sv
@@ -51,10 +51,24 @@
     bin_pipe[2] <= bin_pipe[1];
   end
 
-  // Write every live table from the shadow read data
-  assign live_waddr_d = {NUM_TAPS{bin_pipe[2]}};
-  assign live_wen_d   = {NUM_TAPS{valid_pipe[2]}};
-  assign live_wdata_d = shadow_rdata_q;
+  // Write the last tap's live table one cycle after the others
+  logic [5:0]  last_bin;
+  logic        last_valid;
+  logic [63:0] last_data;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_valid <= 1'b0;
+    end else begin
+      last_valid <= valid_pipe[2];
+    end
+    last_bin  <= bin_pipe[2];
+    last_data <= shadow_rdata_q[(NUM_TAPS-1)*64 +: 64];
+  end
+
+  assign live_waddr_d = {last_bin, {(NUM_TAPS-1){bin_pipe[2]}}};
+  assign live_wen_d   = {last_valid, {(NUM_TAPS-1){valid_pipe[2]}}};
+  assign live_wdata_d = {last_data, shadow_rdata_q[(NUM_TAPS-1)*64-1:0]};
   assign last_write   = valid_pipe[2] && (bin_pipe[2] == 6'd63);
 
   assign busy = start || reading || (valid_pipe != 3'b000);
