# Cells, area, threshold voltages and routing faults of a layout

read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cells that do logic, without fillers, taps and blocks
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Check the routes against the rules and trace the wiring
set drc_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(TIMING_ODB)]]_drc.rpt
detailed_route -check_only -output_drc $drc_file -verbose 0
set violations 0
if {[file exists $drc_file]} {
  set violations [regexp -all {violation type} [read [open $drc_file]]]
}
set faults [check_wiring]

puts [format "layout: %d cells, %.1f um2 of cells, core %.1f um2, %.1f%% SLVT, %d routing violations, %d wiring faults" \
  $cells $area $core_area [expr {100.0 * $slvt / $cells}] $violations $faults]
