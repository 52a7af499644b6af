# Timing view of one level at one corner

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)

# Load this corner's libraries alone, since several loaded together give every view the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the functional constraints without their driving cells, which the model would count into every arc
set file [open $::env(VIEW_SDC)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped == 0 || [string first set_driving_cell $constraints] >= 0} {
  puts "handoff_views: cannot take the driving cells out of $::env(VIEW_SDC)"
  exit 1
}
set ::clock_tree_built 1
namespace eval :: $constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the model, and the abstract once
set library $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$::env(VIEW_LIBRARY) $library
puts "handoff_views: [file tail $library] with $dropped driving cells left out"
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "handoff_views: [file tail $::env(VIEW_LEF)]"
}
