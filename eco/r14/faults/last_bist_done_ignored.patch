# deliberate test bug: the hub stage of the BIST status drops the done of the last macro (chain 7, macro 4)
# Its done and fail never reach the TAP status, so the array bench must catch it in its all-macro BIST run.
--- a/rtl/top/bist_controller.sv
+++ b/rtl/top/bist_controller.sv
@@ -87,7 +87,7 @@
       fail_hub <= '0;
       refused_hub <= '0;
     end else begin
-      done_hub <= chain_done;
+      done_hub <= {1'b0, chain_done[TOTAL-2:0]};
       fail_hub <= chain_fail;
       refused_hub <= chain_refused;
     end
