# Placed timing of one mode at the slow corner

set mode $::env(TIMING_MODE)
set report $::env(REPORTS_DIR)/3_placed_timing_$mode.rpt

# Load the placed design with the slow libraries alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the figures and the worst paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set out [open $report w]
puts $out "mode $mode, slow corner, placed, estimated wires"
puts $out [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
puts $out [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
close $out
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -digits 1 >> $report
report_checks -unconstrained -format end >> $report

# Print the summary with the worst setup path's ends
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
puts [format "placed: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps, worst %s to %s" \
  $mode $setup_wns $setup_tns $hold_wns $hold_tns $start $end]
