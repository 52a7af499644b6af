diff -ruN fbase/constraints/dpd_array_flow.sdc fsrc/constraints/dpd_array_flow.sdc
--- fbase/constraints/dpd_array_flow.sdc
+++ fsrc/constraints/dpd_array_flow.sdc
@@ -80,13 +80,13 @@
 set_output_delay {*}$tap_side -min 0 [get_ports {tap_tdo tap_tdo_en}]
 
 # Asynchronous resets
-# Bound each reset pin to its synchronizer, or to the TAP's clears, within one core period, and drop the hold check, since the pins have no clock.
+# Bound each reset pin to its synchronizer, or to the clears of the TAP and of the slave's response valids, within one core period, and drop the hold check, since the pins have no clock.
 set_max_delay -ignore_clock_latency 813.8 -from [get_ports {rst_n axil_rst_n trst_n}]
 set_false_path -hold -from [get_ports {rst_n axil_rst_n trst_n}]
 
-# TAP to core: BIST start toggle and the mask that it qualifies
-# Bound the toggle and the mask alike to one core period, far below the two-flop synchronizer that the mask waits for, and drop the hold check between the unrelated clocks.
-set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.bist_start*/D}]
+# TAP to core: BIST start toggle, armed flag and the mask that they qualify
+# Bound all three to one core period, so that the two synchronizers take the toggle and the armed flag of one tck edge at most one cycle apart and the mask has settled long before it is loaded, and drop the hold check between the unrelated clocks.
+set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.u_armed_sync.stage[0]*/D u_bist.bist_start*/D}]
 set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tck] -to $tck_to_clk
 set_false_path -hold -from [get_clocks tck] -to $tck_to_clk
 
diff -ruN fbase/constraints/dpd_array_func.sdc fsrc/constraints/dpd_array_func.sdc
--- fbase/constraints/dpd_array_func.sdc
+++ fsrc/constraints/dpd_array_func.sdc
@@ -81,13 +81,13 @@
 set_output_delay {*}$tap_side -min 0 [get_ports {tap_tdo tap_tdo_en}]
 
 # Asynchronous resets
-# Bound each reset pin to its synchronizer, or to the TAP's clears, within one core period, and drop the hold check, since the pins have no clock.
+# Bound each reset pin to its synchronizer, or to the clears of the TAP and of the slave's response valids, within one core period, and drop the hold check, since the pins have no clock.
 set_max_delay -ignore_clock_latency 813.8 -from [get_ports {rst_n axil_rst_n trst_n}]
 set_false_path -hold -from [get_ports {rst_n axil_rst_n trst_n}]
 
-# TAP to core: BIST start toggle and the mask that it qualifies
-# Bound the toggle and the mask alike to one core period, far below the two-flop synchronizer that the mask waits for, and drop the hold check between the unrelated clocks.
-set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.bist_start*/D}]
+# TAP to core: BIST start toggle, armed flag and the mask that they qualify
+# Bound all three to one core period, so that the two synchronizers take the toggle and the armed flag of one tck edge at most one cycle apart and the mask has settled long before it is loaded, and drop the hold check between the unrelated clocks.
+set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.u_armed_sync.stage[0]*/D u_bist.bist_start*/D}]
 set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tck] -to $tck_to_clk
 set_false_path -hold -from [get_clocks tck] -to $tck_to_clk
 
diff -ruN fbase/constraints/dpd_array_mbist.sdc fsrc/constraints/dpd_array_mbist.sdc
--- fbase/constraints/dpd_array_mbist.sdc
+++ fsrc/constraints/dpd_array_mbist.sdc
@@ -81,13 +81,13 @@
 set_output_delay {*}$tap_side -min 0 [get_ports {tap_tdo tap_tdo_en}]
 
 # Asynchronous resets
-# Bound each reset pin to its synchronizer, or to the TAP's clears, within one core period, and drop the hold check, since the pins have no clock.
+# Bound each reset pin to its synchronizer, or to the clears of the TAP and of the slave's response valids, within one core period, and drop the hold check, since the pins have no clock.
 set_max_delay -ignore_clock_latency 813.8 -from [get_ports {rst_n axil_rst_n trst_n}]
 set_false_path -hold -from [get_ports {rst_n axil_rst_n trst_n}]
 
-# TAP to core: BIST start toggle and the mask that it qualifies
-# Bound the toggle and the mask alike to one core period, far below the two-flop synchronizer that the mask waits for, and drop the hold check between the unrelated clocks.
-set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.bist_start*/D}]
+# TAP to core: BIST start toggle, armed flag and the mask that they qualify
+# Bound all three to one core period, so that the two synchronizers take the toggle and the armed flag of one tck edge at most one cycle apart and the mask has settled long before it is loaded, and drop the hold check between the unrelated clocks.
+set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.u_armed_sync.stage[0]*/D u_bist.bist_start*/D}]
 set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tck] -to $tck_to_clk
 set_false_path -hold -from [get_clocks tck] -to $tck_to_clk
 
