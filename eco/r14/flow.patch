diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain/backend.mk fsrc/flow/dpd_chain/backend.mk
--- fbase/flow/dpd_chain/backend.mk
+++ fsrc/flow/dpd_chain/backend.mk
@@ -1,9 +1,8 @@
 # Partition settings after placement
 
-# Clock tree, with the register files hung on the register tree after it is built
+# Clock tree, with the register files behind their port clock gates
 export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
 export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
-export MACRO_CLOCK_MASTERS = fakeregfile_64x64 fakeregfile_128x64
 export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
 
 # Repair after the tree, against budgets that count from it
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain/post_floorplan.tcl fsrc/flow/dpd_chain/post_floorplan.tcl
--- fbase/flow/dpd_chain/post_floorplan.tcl
+++ fsrc/flow/dpd_chain/post_floorplan.tcl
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
