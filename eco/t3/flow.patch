diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array_t3/pdn.tcl fsrc/flow/dpd_array_t3/pdn.tcl
--- fbase/flow/dpd_array_t3/pdn.tcl
+++ fsrc/flow/dpd_array_t3/pdn.tcl
@@ -6,11 +6,13 @@
 set_voltage_domain -name CORE -power VDD -ground VSS
 
 # Spine rails and straps, as in the partition
-# Start the M5 straps 1.38 um in, as the partition's do, since the via stacks of straps at the die's edge meet the west pins' M4 ends.
+# Start the M5 straps 2.676 um in, which keeps the phase that the releases' straps have against the partition column
+# (1.38 um plus the 1.296 um by which the spine widened). The receive-bus pins at the south and north edges stand in
+# line with the partitions' bus pins, and at another phase the straps' via stacks met two of them on M3.
 define_pdn_grid -name core -voltage_domains CORE
 add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
 add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
-add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.38
+add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.676
 add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
 
 # Mesh over the whole die, where M7 reaches the partitions' M6 pins and M8 and M9 spread the bumps' current
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain_t3/backend.mk fsrc/flow/dpd_chain_t3/backend.mk
--- fbase/flow/dpd_chain_t3/backend.mk
+++ fsrc/flow/dpd_chain_t3/backend.mk
@@ -1,9 +1,8 @@
 # Partition settings after placement
 
-# Clock tree, with the register files hung on the register tree after it is built
+# Clock tree, with the register files behind their port clock gates
 export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
 export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
-export MACRO_CLOCK_MASTERS = fakeregfile_64x64 fakeregfile_128x64
 export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
 
 # Repair after the tree, against budgets that count from it
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain_t3/pdn.tcl fsrc/flow/dpd_chain_t3/pdn.tcl
--- fbase/flow/dpd_chain_t3/pdn.tcl
+++ fsrc/flow/dpd_chain_t3/pdn.tcl
@@ -17,8 +17,11 @@
 add_pdn_connect -grid core -layers {M5 M6}
 
 # Register files, whose M4 rails meet the M5 straps above them
+# Keep the core straps 0.9 um from the tops of the register files, so that they reach the rail of the first row above
+# the 1.08 um placement halo. With a grid halo of 1.08 um that rail had no via along the row of register files, and a
+# clock buffer on it dropped 3.2 mV on VSS.
 define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
-  -halo {1.08 1.08 1.08 1.08}
+  -halo {1.08 1.08 1.08 0.9}
 add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
 add_pdn_connect -grid memories -layers {M4 M5}
 add_pdn_connect -grid memories -layers {M5 M6}
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain_t3/post_floorplan.tcl fsrc/flow/dpd_chain_t3/post_floorplan.tcl
--- fbase/flow/dpd_chain_t3/post_floorplan.tcl
+++ fsrc/flow/dpd_chain_t3/post_floorplan.tcl
@@ -45,3 +45,15 @@
   $region addInst $inst
 }
 puts "floorplan: [llength $stage] receive-bus flops kept over the channel at mid-height"
+
+# Size the register files' port clock gates to drive the macro clock pins
+# A gate of the smallest size drives a port's 25 fF too slowly, so each takes the strongest gate in the fastest flavour.
+set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
+set port_gates 0
+foreach inst [$block getInsts] {
+  if {[regexp {u_(read|write)_clock_gate\.u_cell$} [$inst getName]]} {
+    $inst swapMaster $gate_master
+    incr port_gates
+  }
+}
+puts "floorplan: $port_gates port clock gates sized to [$gate_master getName]"
diff -ruN '--exclude=__pycache__' fbase/flow/floorplan.py fsrc/flow/floorplan.py
--- fbase/flow/floorplan.py
+++ fsrc/flow/floorplan.py
@@ -12,27 +12,29 @@
 UTILIZATION_TOLERANCE = 0.03
 
 # Partition outline, macro row and bus channel (um)
-CHAIN_DIE = (146.016, 73.008)
-CHAIN_CORE = (1.080, 1.080, 144.936, 71.820)
+CHAIN_DIE = (170.208, 85.104)
+CHAIN_CORE = (1.080, 1.080, 169.128, 83.970)
 MACRO_HALO = 1.08
 MACRO_Y = 1.152
 MACRO_SLOTS = [
     ("delay", "R0", 16.416),
     ("shadow0", "MY", 27.216),
     ("shadow1", "R0", 51.840),
-    ("live0", "MY", 76.464),
-    ("live1", "R0", 101.088),
+    ("shadow2", "MY", 62.640),
+    ("live0", "MY", 87.264),
+    ("live1", "R0", 111.888),
+    ("live2", "MY", 122.688),
 ]
-BUS_CHANNEL = (61.344, 75.384)
-CHAIN_MACROS = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 4}
+BUS_CHANNEL = (72.144, 86.184)
+CHAIN_MACROS = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 6}
 
 # Top column and spine (um)
-ARRAY_DIE = (181.440, 629.712)
-ARRAY_CORE = (0.0, 0.0, 181.440, 629.640)
-SPINE = 30.240
+ARRAY_DIE = (206.928, 726.480)
+ARRAY_CORE = (0.0, 0.0, 206.928, 726.300)
+SPINE = 31.536
 PARTITION_CHANNEL = 5.040
 PORT_MARGIN = 5.184
-HUB = (312.336, 317.376)
+HUB = (360.720, 365.760)
 PARTITION_COUNT = 8
 
 ROW_HEIGHT = 0.27
