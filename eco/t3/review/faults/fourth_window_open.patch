--- a/rtl/chain/dpd_register_bank.sv
+++ b/rtl/chain/dpd_register_bank.sv
@@ -85,7 +85,7 @@
                           || (addr_q[2:0] == ADDR_BLOCK_COUNT);
   assign shadow_space   = addr_q[9];
   assign tap            = addr_q[8:7];
-  assign shadow_allowed = shadow_space && (32'(tap) < NUM_TAPS) && (state == STATE_LOAD);
+  assign shadow_allowed = shadow_space && (32'(tap) <= NUM_TAPS) && (state == STATE_LOAD);
   assign csr_write      = sel_q && we_q && csr_space;
   assign shadow_read    = sel_q && !we_q && shadow_allowed;
   assign error          = !((csr_space && !(we_q && csr_read_only)) || shadow_allowed);
