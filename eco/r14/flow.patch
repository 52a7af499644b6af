diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/config.mk fsrc/flow/dpd_array/config.mk
--- fbase/flow/dpd_array/config.mk
+++ fsrc/flow/dpd_array/config.mk
@@ -44,6 +44,9 @@
 export SCAN_CHAINS = 4
 export SCAN_PORT_OFFSET = 64
 
+# Receive bus from the ports straight into partition 0, with no buffers of the top's (dpd_array/receive_inputs.tcl)
+export POST_RESIZE_TCL = $(FLOW_DIR)/dpd_array/receive_inputs.tcl
+
 # Routing layers, with M8 and M9 left to the grid
 export MIN_ROUTING_LAYER = M2
 export MAX_ROUTING_LAYER = M7
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/receive_inputs.tcl fsrc/flow/dpd_array/receive_inputs.tcl
--- fbase/flow/dpd_array/receive_inputs.tcl
+++ fsrc/flow/dpd_array/receive_inputs.tcl
@@ -0,0 +1,31 @@
+# Receive bus from the ports straight into partition 0
+
+# Each rx_in port lies 5.2 um straight below partition 0's pin of the same name, and the top's share of the bus's
+# budget is 40 ps. The 257 ports stand 54 nm apart, so the buffers that the flow puts at them cannot sit at their ports,
+# and their wires along the edge took up to 65 ps. The buffers are therefore taken out again after the placement's
+# repair, and the nets are kept from any later buffering, so that each port drives the partition's own input buffer.
+set block [ord::get_db_block]
+set buffers {}
+foreach port [get_ports rx_in_*] {
+  set term [$block findBTerm [get_full_name $port]]
+  foreach load [[$term getNet] getITerms] {
+    set inst [$load getInst]
+    if {[$load getIoType] == "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
+      lappend buffers [get_cells [$inst getName]]
+    }
+  }
+}
+remove_buffers $buffers
+
+# Keep each net as one wire from its port to the partition's pin
+set straight 0
+foreach port [get_ports rx_in_*] {
+  set net [[$block findBTerm [get_full_name $port]] getNet]
+  set loads [$net getITerms]
+  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] != "u_chain0"} {
+    error "placement: [get_full_name $port] does not drive partition 0's pin alone"
+  }
+  $net setDoNotTouch 1
+  incr straight
+}
+puts "placement: [llength $buffers] receive-bus port buffers taken out, $straight ports drive partition 0 straight"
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
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_chain/pdn.tcl fsrc/flow/dpd_chain/pdn.tcl
--- fbase/flow/dpd_chain/pdn.tcl
+++ fsrc/flow/dpd_chain/pdn.tcl
@@ -17,8 +17,10 @@
 add_pdn_connect -grid core -layers {M5 M6}
 
 # Register files, whose M4 rails meet the M5 straps above them
+# Keep the core straps 0.9 um from the tops of the register files, so that they reach the rail of the first row above
+# the 1.08 um placement halo. With a grid halo of 1.08 um that rail had no via along the row of register files.
 define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
-  -halo {1.08 1.08 1.08 1.08}
+  -halo {1.08 1.08 1.08 0.9}
 add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
 add_pdn_connect -grid memories -layers {M4 M5}
 add_pdn_connect -grid memories -layers {M5 M6}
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
diff -ruN '--exclude=__pycache__' fbase/flow/eco.tcl fsrc/flow/eco.tcl
--- fbase/flow/eco.tcl
+++ fsrc/flow/eco.tcl
@@ -55,10 +55,11 @@
   }
 }
 # Give a buffer back to each input port that repair left driving logic straight, as a scan input can be
+# A port whose net is held from buffering drives a partition's pin straight by design.
 set unbuffered {}
 foreach port [$block getBTerms] {
   set net [$port getNet]
-  if {$net == "NULL" || [$port getIoType] != "INPUT" || [$net getSigType] != "SIGNAL"} {
+  if {$net == "NULL" || [$port getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" || [$net isDoNotTouch]} {
     continue
   }
   set loads [$net getITerms]
