diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/config.mk fsrc/flow/dpd_array/config.mk
--- fbase/flow/dpd_array/config.mk
+++ fsrc/flow/dpd_array/config.mk
@@ -44,6 +44,10 @@
 export SCAN_CHAINS = 4
 export SCAN_PORT_OFFSET = 64
 
+# Receive-bus input buffers at their ports, after the placement's repair (dpd_array/receive_inputs.tcl)
+export POST_RESIZE_TCL = $(FLOW_DIR)/dpd_array/receive_inputs.tcl
+export RECEIVE_INPUT_BUFFER = BUFx4_ASAP7_75t_SL
+
 # Routing layers, with M8 and M9 left to the grid
 export MIN_ROUTING_LAYER = M2
 export MAX_ROUTING_LAYER = M7
diff -ruN '--exclude=__pycache__' fbase/flow/dpd_array/receive_inputs.tcl fsrc/flow/dpd_array/receive_inputs.tcl
--- fbase/flow/dpd_array/receive_inputs.tcl
+++ fsrc/flow/dpd_array/receive_inputs.tcl
@@ -0,0 +1,87 @@
+# Receive-bus input buffers at their ports, after the placement's repair
+
+# Each rx_in port lies 5.2 um straight below partition 0's pin of the same name, and the top's share of the bus's
+# budget is 40 ps. The 257 ports stand 54 nm apart, and the flow left their buffers up to 79 um along the edge, where
+# legalization also moved buffers that were put back at their ports. Each buffer is therefore placed at its port, in
+# turn in each row below the partition, so that buffers in one row stand eight or more ports apart, and it is kept
+# there, at its size, from every later step.
+set block [ord::get_db_block]
+set buffer_master [[ord::get_db] findMaster $::env(RECEIVE_INPUT_BUFFER)]
+set buffer_width [$buffer_master getWidth]
+
+# Ports in order along the edge
+set ports {}
+foreach port [get_ports rx_in_*] {
+  set term [$block findBTerm [get_full_name $port]]
+  lappend ports [list [[$term getBBox] xCenter] $term]
+}
+set ports [lsort -integer -index 0 $ports]
+set first_x [lindex $ports 0 0]
+set last_x [lindex $ports end 0]
+
+# Rows between the die's edge and partition 0 that reach 20 um beyond the outer ports, with the fixed cells in them
+set chain_y [lindex [[$block findInst u_chain0] getOrigin] 1]
+set reach [expr {20 * [$block getDbUnitsPerMicron]}]
+set margin {}
+foreach row [$block getRows] {
+  set row_box [$row getBBox]
+  if {[$row_box yMax] <= $chain_y && [$row_box xMin] < $first_x - $reach && [$row_box xMax] > $last_x + $reach} {
+    lappend margin [list [$row_box yMin] $row]
+  }
+}
+set margin [lsort -integer -index 0 $margin]
+set row_count [llength $margin]
+if {$row_count < 8} {
+  error "placement: $row_count rows below partition 0, at least eight wanted"
+}
+set taken [dict create]
+foreach entry $margin {
+  dict set taken [lindex $entry 0] {}
+}
+foreach inst [$block getInsts] {
+  set inst_box [$inst getBBox]
+  if {([$inst isFixed] || [[$inst getMaster] getType] == "CORE_WELLTAP") && [dict exists $taken [$inst_box yMin]]} {
+    dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
+  }
+}
+
+# Put each port's buffer at the first free site from its port along its row
+set placed 0
+set worst 0
+foreach entry $ports {
+  lassign $entry port_x term
+  set inst {}
+  foreach load [[$term getNet] getITerms] {
+    if {[$load getIoType] == "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
+      set inst [$load getInst]
+    }
+  }
+  if {$inst == {}} {
+    error "placement: no buffer on [$term getName]"
+  }
+  lassign [lindex $margin [expr {$placed % $row_count}]] row_y row
+  set site [[$row getSite] getWidth]
+  set row_x [lindex [$row getOrigin] 0]
+  set x [expr {$row_x + round(double($port_x - $buffer_width / 2 - $row_x) / $site) * $site}]
+  set moved 1
+  while {$moved} {
+    set moved 0
+    foreach span [dict get $taken $row_y] {
+      lassign $span left right
+      if {$x < $right && $x + $buffer_width > $left} {
+        set x [expr {$row_x + int(ceil(double($right - $row_x) / $site)) * $site}]
+        set moved 1
+      }
+    }
+  }
+  $inst swapMaster $buffer_master
+  $inst setOrient [$row getOrient]
+  $inst setLocation $x $row_y
+  $inst setPlacementStatus FIRM
+  $inst setDoNotTouch 1
+  dict lappend taken $row_y [list $x [expr {$x + $buffer_width}]]
+  set worst [expr {max($worst, abs($x + $buffer_width / 2 - $port_x))}]
+  incr placed
+}
+puts [format "placement: %d receive-bus input buffers of %s put at their ports, at most %.3f um along the edge" \
+  $placed [$buffer_master getName] [expr {$worst / double([$block getDbUnitsPerMicron])}]]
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
