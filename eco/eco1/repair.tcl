# Timing repair of the ECO in one mode

# Load both corners' libraries and the design
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
set ::clock_tree_built 1

# Time this mode alone at both corners, since a shared session reads some modes' budgets wrongly
source $::env(FLOW_DIR)/modes.tcl
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set mode $::env(REPAIR_MODES)
foreach corner {slow fast} {
  puts "eco1: $mode before repair, $corner"
  report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only
}

# Repair setup, hold and slew on extracted wires, routing each round
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
foreach corner {slow fast} {
  puts "eco1: $mode after repair, $corner"
  report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only
}

# Fill the rows again and write the design
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco1: [check_wiring] wiring faults"
write_db $::env(ECO_OUT)
puts "eco1: wrote $::env(ECO_OUT)"
