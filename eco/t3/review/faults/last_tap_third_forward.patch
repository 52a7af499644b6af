--- a/rtl/chain/dpd_bin_update.sv
+++ b/rtl/chain/dpd_bin_update.sv
@@ -108,7 +108,7 @@
       .read_valid    (issue_valid[3]),
       .read_bin      (bin_tap[m]),
       .add_valid     (issue_valid[6]),
-      .history_valid (issue_valid[8:7]),
+      .history_valid (m == NUM_TAPS - 1 ? {1'b0, issue_valid[7]} : issue_valid[8:7]),
       .step          (step[m]),
       .raddr_d       (sh_raddr_d[m*6 +: 6]),
       .ren_d         (sh_ren_d[m]),
