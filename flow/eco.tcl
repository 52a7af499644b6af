# Timing ECO on a routed level

# Load both corners' libraries and the routed design
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
set ::clock_tree_built 1

proc report_scenes {stage} {
  foreach mode $::env(REPAIR_MODES) {
    foreach corner {slow fast} {
      puts "eco: $stage, ${mode}_$corner"
      report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only
    }
  }
}

# Time every mode at both corners
source $::env(FLOW_DIR)/modes.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_scenes before

# Repair the last setup, hold and slew misses on extracted wires, routing each round
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
report_scenes after

# Pad each end that repair leaves below the hold margin with buffers in front of its register pin, which covers drivers on a clock's source path
# An output port that repair cannot reach, such as the forwarded clock in the scan modes, gets its buffers in front of the port.
set block [ord::get_db_block]
set misses [dict create]
foreach end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set port [$block findBTerm $name]
  if {$port != "NULL"} {
    if {[$port getIoType] != "OUTPUT" || [[$port getNet] isDoNotTouch]} {
      continue
    }
    set loads [get_ports $name]
  } elseif {[get_property $pin direction] == "input" && ![get_property [get_property $pin instance] is_macro]} {
    set loads $pin
  } else {
    continue
  }
  # Take each end once, at its worst scene
  set needed [expr {$::env(ECO_HOLD_MARGIN) - [get_property $end slack]}]
  if {![dict exists $misses $name] || [lindex [dict get $misses $name] 1] < $needed} {
    dict set misses $name [list $loads $needed]
  }
}
# Give a buffer back to each input port that repair left driving logic straight, as a scan input can be
set unbuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net == "NULL" || [$port getIoType] != "INPUT" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  lappend unbuffered [$port getName]
}

set padded 0
if {[dict size $misses] > 0 || [llength $unbuffered] > 0} {
  global_route -start_incremental
  foreach name $unbuffered {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets -of_objects [get_ports $name]] -buffer_name eco_port \
      -net_name eco_port
    puts "eco: port buffer on $name"
  }
  dict for {name miss} $misses {
    lassign $miss loads needed
    for {set i 0} {$i < 4 && $needed > 0} {incr i} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $loads -buffer_name eco_hold -net_name eco_hold
      incr padded
      set needed [expr {$needed - $::env(ECO_HOLD_BUFFER_DELAY)}]
    }
  }

  # Legalize the new buffers alone, since a routed cell that moves leaves its wires open
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![string match eco_hold* [$inst getName]] && ![string match eco_port* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the new nets and time the result
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_scenes padded
}
puts "eco: $padded hold buffers put in by hand"

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: [check_wiring] wiring faults"

# Hand the design to the final report of the ECO's own variant
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
