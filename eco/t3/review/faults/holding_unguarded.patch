--- a/rtl/chain/dpd_register_bank.sv
+++ b/rtl/chain/dpd_register_bank.sv
@@ -159,7 +159,7 @@
   logic [31:0] holding;
 
   always_ff @(posedge clk) begin
-    if (sel_q && we_q && shadow_allowed && !addr_q[0]) begin
+    if (sel_q && we_q && shadow_space && !addr_q[0]) begin
       holding <= wdata_q;
     end
   end
