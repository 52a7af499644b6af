# Placed level: constraints, macros and supplies

# Load the slow libraries and the placed database
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set faults 0

# Find unconstrained endpoints, missing port delays and unclocked registers
check_setup -verbose > $::env(CHECK_DIR)/check_setup.rpt
set gaps [string trim [read [open $::env(CHECK_DIR)/check_setup.rpt]]]
if {$gaps ne ""} {
  puts "check_placed: the constraints leave gaps"
  puts $gaps
  incr faults
}

# Check the placement of cells and macros
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_DIR)/check_placement.rpt} message]} {
  puts "check_placed: illegal placement: $message"
  incr faults
}
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check_placed: macro [$inst getName] is unplaced or outside the die"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_placed: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "check_placed: [llength $macros] macros placed"

# Find supply pins without a net, then check each supply net's grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "check_placed: $open_pins supply pins are not connected"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.rpt} message]} {
    puts "check_placed: supply $net is not in one piece: $message"
    incr faults
  }
}

puts "check_placed: $faults faults"
exit [expr {$faults > 0}]
