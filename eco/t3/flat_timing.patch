diff -ruN base/scripts/checks.mk src/scripts/checks.mk
--- base/scripts/checks.mk
+++ src/scripts/checks.mk
@@ -5,6 +5,9 @@
 CHECK_MODES := func shift capture mbist
 CHECK_CORNERS := SS FF
 FLAT_SESSIONS ?= 4
+FLAT_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))flat_timing.tcl
+FLAT_TOP := dpd_array
+FLAT_PARTITION := dpd_chain
 
 CHAIN_FINAL_DIR := $(BUILD)/dpd_chain/results/asap7/dpd_chain/eco
 ARRAY_FINAL_DIR := $(BUILD)/dpd_array/results/asap7/dpd_array/eco
@@ -21,7 +24,7 @@
 # beside the sign-off runs on a machine with no idle core (runs/r12_buildtime.rst)
 FLAT_THREADS := 1
 
-$(FLAT_DIR)/%.log: $(FLAT_INPUTS) scripts/flat_timing.tcl $(foreach mode,$(CHECK_MODES),constraints/dpd_array_$(mode).sdc)
+$(FLAT_DIR)/%.log: $(FLAT_INPUTS) $(FLAT_SCRIPT) $(foreach mode,$(CHECK_MODES),constraints/dpd_array_$(mode).sdc)
 	@mkdir -p $(FLAT_DIR)
 	@rm -f $@
 	@echo "flat timing: $* started"
@@ -29,7 +32,8 @@
 	  FLAT_SDC=constraints/dpd_array_$(word 1,$(subst _, ,$*)).sdc \
 	  FLAT_CHAIN_NETLIST=$(CHAIN_FINAL_DIR)/6_final.v FLAT_CHAIN_SPEF=$(CHAIN_FINAL_DIR)/6_final.spef \
 	  FLAT_ARRAY_NETLIST=$(ARRAY_FINAL_DIR)/6_final.v FLAT_ARRAY_SPEF=$(ARRAY_FINAL_DIR)/6_final.spef \
-	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.out 2>&1 \
+	  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) \
+	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$*.out 2>&1 \
 	  || { grep '^flat_timing:' $(FLAT_DIR)/$*.out | tail -3; exit 1; }
 	@mv $(FLAT_DIR)/$*.out $@
 	@grep '^flat_timing: $(word 1,$(subst _, ,$*)) ' $@
diff -ruN base/scripts/flat_timing.tcl src/scripts/flat_timing.tcl
--- base/scripts/flat_timing.tcl
+++ src/scripts/flat_timing.tcl
@@ -3,6 +3,8 @@
 set mode $::env(FLAT_MODE)
 set corner $::env(FLAT_CORNER)
 set out_dir $::env(FLAT_DIR)
+set top $::env(FLAT_TOP)
+set partition_cell $::env(FLAT_PARTITION)
 set partitions {u_chain0 u_chain1 u_chain2 u_chain3 u_chain4 u_chain5 u_chain6 u_chain7}
 puts "flat_timing: $mode at $corner"
 
@@ -18,15 +20,66 @@
   }
 }
 
+# Copy a sequential library with the clock gates' enabled fall arc made unconditional
+# OpenSTA drops a cell's unconditional arc while another arc between the same pins has a condition that evaluates to 1.
+# The kit's gates time only the fall of GCLK under "(ENA) + (!ENA * SE)", so a gate held open by case analysis passes
+# no rising edge and its registers go untimed. Without the condition a held gate keeps the arcs of a free-running one.
+proc copy_open_gates {library directory} {
+  set in [open $library r]
+  set lines [split [read $in] "\n"]
+  close $in
+  set gates 0
+  set dropped 0
+  set gate 0
+  set pin ""
+  set group ""
+  set kept {}
+  foreach line $lines {
+    if {[regexp {^\s*cell\s*\(} $line]} {
+      set gate 0
+      set pin ""
+    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
+      set gate 1
+      incr gates
+    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
+      set group ""
+    } else {
+      regexp {^\s*(\w+)\s*\(.*\{\s*$} $line -> group
+    }
+    if {$gate && $pin eq "GCLK" && $group eq "timing" && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
+      incr dropped
+      continue
+    }
+    lappend kept $line
+  }
+  if {$gates == 0 || $dropped != $gates} {
+    error "$gates clock gates, $dropped enabled fall arcs"
+  }
+
+  # Write the copy under a name of its own first, since the sessions of one corner share it
+  set copy $directory/[file tail $library]
+  set out [open $copy.[pid] w]
+  puts -nonewline $out [join $kept "\n"]
+  close $out
+  file rename -force $copy.[pid] $copy
+  return $copy
+}
+
 # Read the standard cells and register files of the corner
 set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
+set liberty_dir $out_dir/liberty
+file mkdir $liberty_dir
 set libraries {}
 foreach vt {RVT LVT SLVT} {
   lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
   lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
   lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
   lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
-  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
+  set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
+  if {[catch {copy_open_gates $sequential $liberty_dir} copy]} {
+    stop "cannot copy $sequential: $copy"
+  }
+  lappend libraries $copy
 }
 lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
 foreach library $libraries {
@@ -34,7 +87,7 @@
     stop "cannot read $library: $message"
   }
 }
-puts "flat_timing: [llength $libraries] libraries read"
+puts "flat_timing: [llength $libraries] libraries read, the sequential ones from $liberty_dir"
 
 # Link the top with the partition's own netlist under every instance
 # The linker makes a black box of a cell or module that it cannot find and only warns, so its messages are searched.
@@ -45,23 +98,23 @@
   stop "cannot read a netlist: $message"
 }
 with_output_to_variable link_messages {
-  link_design dpd_array
+  link_design $::top
   set ::linked 1
 }
 if {![info exists linked] || [regexp -line {^(Error|Warning).*not found} $link_messages]} {
   puts $link_messages
-  stop "cannot link dpd_array"
+  stop "cannot link $top"
 }
 foreach partition $partitions {
   set instance [get_cells -quiet $partition]
-  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dpd_chain"} {
-    stop "$partition is not an instance of dpd_chain"
+  if {[llength $instance] != 1 || [get_property $instance ref_name] ne $partition_cell} {
+    stop "$partition is not an instance of $partition_cell"
   }
   if {[llength [get_cells -quiet $partition/*]] == 0} {
     stop "$partition is empty after linking"
   }
 }
-puts "flat_timing: linked dpd_array with [llength $partitions] partitions"
+puts "flat_timing: linked $top with [llength $partitions] partitions"
 
 # Read the top's constraints of the mode, with the tree built
 set ::clock_tree_built 1
@@ -207,7 +260,6 @@
 # Write the clock arrival of every flip-flop on one clock
 # The register list of a clock also holds registers that another clock reaches through a test mux, so each pin is kept only under the one clock that it sees.
 set arrival_file [open $out_dir/${mode}_${corner}.arrival w]
-set unclocked 0
 foreach clock [all_clocks] {
   set clock_name [get_name $clock]
   foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
@@ -220,7 +272,6 @@
     set late [get_property $pin arrival_max_rise]
     set name [get_full_name $pin]
     if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) == Inf || abs($late) == Inf} {
-      incr unclocked
       continue
     }
     set level top
@@ -240,8 +291,39 @@
   }
 }
 close $arrival_file
-puts "flat_timing: $unclocked registers see no clock edge"
-puts $summary_file "unclocked $unclocked"
+
+# List every clock pin that misses an edge of its clock
+# The pins are those that Liberty marks as clocks, so the clock gates and both ports of the register files count.
+# Such a pin leaves its register's paths untimed, so any of them fails the run. The pins are taken from the leaf
+# cells, because the clock filter crashes the timer on a hierarchical pin.
+set leaf_cells [get_cells -hierarchical * -filter "is_hierarchical == 0"]
+set clock_pins [get_pins -of_objects $leaf_cells -filter "is_clock == 1 && direction == input"]
+set unclocked_file [open $out_dir/${mode}_${corner}.unclocked w]
+set unclocked 0
+foreach pin $clock_pins {
+  set missing {}
+  if {[llength [get_property $pin clocks]] == 0} {
+    set missing clock
+  } else {
+    foreach edge {rise fall} {
+      set arrival [get_property $pin arrival_max_$edge]
+      if {![string is double -strict $arrival] || abs($arrival) == Inf} {
+        lappend missing $edge
+      }
+    }
+  }
+  if {$missing ne ""} {
+    incr unclocked
+    set line [format "%s %s %s" [get_full_name $pin] [get_property [$pin instance] ref_name] [join $missing ,]]
+    puts $unclocked_file $line
+    if {$unclocked <= 5} {
+      puts "flat_timing: no [join $missing " or "] at $line"
+    }
+  }
+}
+close $unclocked_file
+puts "flat_timing: $unclocked of [llength $clock_pins] clock pins without an edge"
+puts $summary_file "unclocked $unclocked of [llength $clock_pins]"
 
 # Compare the partitions' mean clock arrival with the top's
 set arrivals [open $out_dir/${mode}_${corner}.arrival r]
@@ -273,15 +355,14 @@
 # Print the outcome
 set spread [expr {[tcl::mathfunc::max {*}$latency(all)] - [tcl::mathfunc::min {*}$latency(all)]}]
 set verdict PASS
-if {$hold_worst < 0 || ($corner eq "SS" && $setup_worst < 0)} {
+if {$hold_worst < 0 || ($corner eq "SS" && $setup_worst < 0) || $unclocked > 0} {
   set verdict FAIL
 }
-if {$corner eq "SS"} {
-  set setup_text [format "setup worst %.1f TNS %.1f (%d failing)" $setup_worst $setup_tns $setup_failing]
-} else {
-  set setup_text "setup not checked"
+set setup_text [format "setup worst %.1f TNS %.1f (%d failing)" $setup_worst $setup_tns $setup_failing]
+if {$corner ne "SS"} {
+  append setup_text " not judged"
 }
-puts [format "flat_timing: %s %s %s, hold worst %.1f TNS %.1f (%d failing), %d endpoints, %d registers without a clock edge, clk arrival %.1f to %.1f ps %s" \
+puts [format "flat_timing: %s %s %s, hold worst %.1f TNS %.1f (%d failing), %d endpoints, %d clock pins without an edge, clk arrival %.1f to %.1f ps %s" \
   $mode $corner $setup_text $hold_worst $hold_tns $hold_failing $endpoints $unclocked \
   [tcl::mathfunc::min {*}$latency(all)] [tcl::mathfunc::max {*}$latency(all)] $verdict]
 if {$verdict ne "PASS"} {
