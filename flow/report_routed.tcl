# Routed timing of one mode at one corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set odb $::env(TIMING_ODB)
set report $::env(REPORTS_DIR)/[file rootname [file tail $odb]]_timing_${mode}_$corner.rpt

# Load one corner's libraries and the routed design with its extracted wires
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
read_spef [file rootname $odb].spef

# Read the constraints with the tree built, so that the port budgets count from the mean register latency
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Write the figures and the worst paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report w]
puts $out "mode $mode, $corner corner, [file tail $odb], extracted wires"
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "routed: %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
