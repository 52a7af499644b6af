# Port clock gates on the routed partition

# Load the libraries and the release 1.1 routed design
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable's nets: the port's net and every net behind buffers from it
set scan_nets {}
set stack [list [[$block findBTerm scan_en] getNet]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
}
puts "r12: scan_en reaches [llength $scan_nets] nets through buffers"

# Return the scan enable net with a load closest to a point
proc nearest_scan_net {x y} {
  global scan_nets
  set best ""
  set best_distance 1e18
  foreach net $scan_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Remove the fillers and open the routing for incremental work
remove_fillers
global_route -start_incremental

# Put a gate between each register file's clock buffer and each of its ports, enabled as the port is
# The buffer and the tree above it stay as released, so that every register keeps its clock. The gates are the strongest and fastest of the kit, since a port's clock pin loads them with 25 fF. A single-strength gate took 190 ps at SS, and the strongest regular-threshold one left the macros' input hold 4.9 ps at FF.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set new_cells {}
set touched_nets [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  regsub {\.gen_(table|delay)\.u_macro$} [$inst getName] {} wrapper
  set clock_net [[$inst findITerm rclk] getNet]
  dict set touched_nets [$clock_net getName] 1

  foreach {clock_pin enable_pin gate} {rclk ren_in u_read_clock_gate wclk wen_in u_write_clock_gate} {
    set clock_iterm [$inst findITerm $clock_pin]
    set enable_net [[$inst findITerm $enable_pin] getNet]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set scan_net [nearest_scan_net $pin_x $pin_y]

    set cell [odb::dbInst_create $block $gate_master $wrapper.$gate.u_cell]
    set gated_net [odb::dbNet_create $block $wrapper.macro_$clock_pin]
    $gated_net setSigType CLOCK
    $clock_iterm disconnect
    [$cell findITerm CLK] connect $clock_net
    [$cell findITerm ENA] connect $enable_net
    [$cell findITerm SE] connect $scan_net
    [$cell findITerm GCLK] connect $gated_net
    $clock_iterm connect $gated_net
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    foreach net [list $enable_net $scan_net $gated_net] {
      dict set touched_nets [$net getName] 1
    }
    puts "r12: [$cell getName] on [$clock_net getName], enable [$enable_net getName], scan enable [$scan_net getName]"
  }
}

# Place only the new gates, with every cell of the release locked
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $new_cells {
  puts "r12: [$cell getName] placed at [$cell getLocation]"
}

# Route the touched nets again, from their pins
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "r12: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
puts "r12: [check_wiring] wiring faults"

# Record what changed
set record [open $::env(ECO_RECORD) w]
puts $record "# cells added"
foreach cell $new_cells {
  puts $record "added [$cell getName] [[$cell getMaster] getName]"
}
puts $record "# nets routed again"
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "net $name"
}
close $record

file mkdir [file dirname $::env(ECO_OUT)]
write_db $::env(ECO_OUT)
puts "r12: wrote $::env(ECO_OUT), [llength $new_cells] cells added"
