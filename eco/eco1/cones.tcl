# Functional ECO on the routed partition

# Load the libraries and the released routed design
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Read the new cones: eco_registers, eco_cells and eco_boundary
source $::env(ECO_CONES)
puts "eco1: [llength $eco_registers] register inputs, [llength $eco_cells] cells, [llength $eco_boundary] boundary nets"

# Name each register of the layout without the suffix that synthesis gives its cell type
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
  }
}
puts "eco1: [dict size $registers] registers and macros in the layout"

# Find the layout's net for each boundary net of the cones
set boundary [dict create]
foreach entry $eco_boundary {
  lassign $entry net kind name pin
  if {$kind == "state"} {
    if {![dict exists $registers $name]} {
      error "eco1: register $name is not in the layout"
    }
    set iterm [[dict get $registers $name] findITerm $pin]
    set target [$iterm getNet]
  } else {
    # Take a port from behind its input buffer, so that the port keeps one load
    set target [[$block findBTerm $name] getNet]
    set loads [$target getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getType] == "CORE" &&
        [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set target [[$buffer findITerm Y] getNet]
    }
  }
  if {$target == "NULL"} {
    error "eco1: boundary net $net ($kind $name $pin) has no net in the layout"
  }
  dict set boundary $net $target
}

# Collect the old cones behind the changed register inputs, back to registers, macros and ports
set old_cells [dict create]
set touched_nets [dict create]
set stack {}
foreach entry $eco_registers {
  lassign $entry name pin net
  set iterm [[dict get $registers $name] findITerm $pin]
  lappend stack [$iterm getNet]
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $old_cells [$inst getName]]} {
      continue
    }
    dict set old_cells [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
puts "eco1: [dict size $old_cells] cells in the old cones"

# Remove the fillers and open the routing for incremental work
remove_fillers
global_route -start_incremental
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# Make the new cones' cells and nets
set new_nets [dict create]
proc eco_net {name} {
  global block boundary new_nets
  if {[dict exists $boundary $name]} {
    return [dict get $boundary $name]
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block eco1_$name]
  }
  return [dict get $new_nets $name]
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name cell pins
  set master [$db findMaster $cell]
  if {$master == "NULL"} {
    error "eco1: no master $cell for $name"
  }
  set inst [odb::dbInst_create $block $master eco1_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

# Move the register inputs to the new cones
foreach entry $eco_registers {
  lassign $entry name pin net
  set iterm [[dict get $registers $name] findITerm $pin]
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_net $net]
}
foreach target [dict values $boundary] {
  dict set touched_nets [$target getName] 1
}

# Sweep the old cells that now drive nothing, and their nets
set removed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cells {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getSigType] == "SIGNAL"} {
        dict set touched_nets [$net getName] 1
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    dict unset old_cells $name
    set swept 1
  }
}
set dead_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco1: [llength $removed] old cells and $dead_nets nets swept, [dict size $old_cells] old cone cells still used elsewhere"

# Start each new cell at the mean of the placed cells it connects to, twice so that chains of new cells spread
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$iterm getSigType] != "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer != $inst && [$peer getPlacementStatus] != "NONE"} {
          lassign [$peer getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Place only the new cells, with every cell of the release locked
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
global_connect
detailed_placement

# Size and buffer the new cones against the functional constraints, with the release's cells and nets held
# Synthesis leaves the late reset pin deep in the cones on single-strength cells, so they miss setup by about 150 ps as placed.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
set kept_cells {}
foreach inst $held {
  if {[[$inst getMaster] getType] == "CORE"} {
    lappend kept_cells [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  set new 0
  foreach iterm [$net getITerms] {
    if {[string match eco1_* [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new && ![$net isSpecial]} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
estimate_parasitics -placement
set cone_ends [get_pins -of_objects [get_cells *m_axis_dac_tdata*] -filter "direction == input && name == D"]
puts "eco1: new cones as placed"
report_checks -path_delay max -to $cone_ends -format slack_only
repair_timing -setup -setup_margin $::env(ECO_CONE_MARGIN)
puts "eco1: new cones after sizing"
report_checks -path_delay max -to $cone_ends -format slack_only
unset_dont_touch [get_cells $kept_cells]
unset_dont_touch [get_nets $kept_nets]

# Place the cells that the repair added or sized, with the release's cells locked again
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again, from their pins
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [dict keys $new_nets] {
  dict set touched_nets eco1_$name 1
}
puts "eco1: [dict size $touched_nets] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco1: [check_wiring] wiring faults"

# Record what changed
set record [open $::env(ECO_RECORD) w]
puts $record "# cells added"
foreach inst $new_cells {
  puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
puts $record "# cells removed"
foreach name $removed {
  puts $record "removed $name"
}
puts $record "# nets routed again"
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "net $name"
}
close $record

file mkdir [file dirname $::env(ECO_OUT)]
write_db $::env(ECO_OUT)
puts "eco1: wrote $::env(ECO_OUT), [llength $new_cells] cells added, [llength $removed] removed"
