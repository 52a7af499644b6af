diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/config.mk fsrc/flow/dpd_array/config.mk
--- fbase/flow/dpd_array/config.mk
+++ fsrc/flow/dpd_array/config.mk
@@ -44,6 +44,10 @@
 export SCAN_CHAINS = 4
 export SCAN_PORT_OFFSET = 64
 
+# Receive-bus input buffers of four-fold drive in SLVT, after the placement's repair (dpd_array/receive_inputs.tcl)
+export POST_RESIZE_TCL = $(FLOW_DIR)/dpd_array/receive_inputs.tcl
+export RECEIVE_INPUT_BUFFER = BUFx4_ASAP7_75t_SL
+
 # Routing layers, with M8 and M9 left to the grid
 export MIN_ROUTING_LAYER = M2
 export MAX_ROUTING_LAYER = M7
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/receive_inputs.tcl fsrc/flow/dpd_array/receive_inputs.tcl
--- fbase/flow/dpd_array/receive_inputs.tcl
+++ fsrc/flow/dpd_array/receive_inputs.tcl
@@ -0,0 +1,21 @@
+# Receive-bus input buffers, after the placement's repair
+
+# Each rx_in port drives partition 0's receive stage through the buffer that the flow put at the port. Inside partition
+# 0 the path holds the partition's own hold buffers, so the top's share of the budget is kept short by a BUFx4 in SLVT
+# (RECEIVE_INPUT_BUFFER). Detailed placement legalizes the new sizes.
+set buffer_master [[ord::get_db] findMaster $::env(RECEIVE_INPUT_BUFFER)]
+set sized 0
+foreach port [get_ports rx_in_*] {
+  set net [[ord::get_db_block] findNet [get_full_name $port]]
+  foreach term [$net getITerms] {
+    set inst [$term getInst]
+    if {[$term getIoType] == "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
+      $inst swapMaster $buffer_master
+      incr sized
+    }
+  }
+}
+puts "placement: $sized receive-bus input buffers sized to [$buffer_master getName]"
+if {$sized != [llength [get_ports rx_in_*]]} {
+  error "placement: [llength [get_ports rx_in_*]] rx_in ports, $sized buffers sized"
+}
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
