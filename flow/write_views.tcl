# Partition views of one corner

set corner $::env(VIEW_CORNER)
set odb $::env(VIEW_ODB)

# Load one corner's libraries alone, since several loaded together give every view the slow clock-to-output
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted parasitics where the stage has them, and the tree's latency once it is built
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $odb]]} {
  set_propagated_clock [all_clocks]
}

# Write the registers' mean clock latency, by which the top's tree clocks the partition pin early
set ::clock_tree_built 1
set latency [open $::env(VIEW_DIR)/dpd_chain_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

write_timing_model -library_name dpd_chain_$corner $::env(VIEW_DIR)/dpd_chain_$corner.lib
puts "views: $::env(VIEW_DIR)/dpd_chain_$corner.lib from [file tail $odb]"
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dpd_chain.lef
  puts "views: $::env(VIEW_DIR)/dpd_chain.lef"
}
