diff -ruN base/rtl/chain/dpd_table_control.sv src/rtl/chain/dpd_table_control.sv
--- a/rtl/chain/dpd_table_control.sv
+++ b/rtl/chain/dpd_table_control.sv
@@ -197,8 +197,8 @@
         if (request_valid) begin
           target_d = state_request;
         end
+        tables_valid_d = 1'b1;
         if (commit_last_write) begin
-          tables_valid_d = 1'b1;
           commit_done_d  = 1'b1;
           enter          = 1'b1;
           enter_state    = request_valid ? state_request : target_q;
