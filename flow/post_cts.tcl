# Macro clocks and timing repair after the tree

set block [ord::get_db_block]

# Tell whether a tree driver lies below a clock gate, walking up through buffers and inverters
proc behind_clock_gate {term} {
  while {1} {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set driver ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        foreach candidate [[$input getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
      }
    }
    if {$driver == ""} {
      return 0
    }
    set term $driver
  }
}

# Find the leaf nets of the free-running register tree with the place of their drivers
# A gated leaf would clock the register file only while its gate is open, so leaves below a clock gate are skipped.
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_name [get_property $pin instance]]]
  if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net == "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
      lassign [$term getAvgXY] found x y
      if {$found && ![behind_clock_gate $term]} {
        dict set leaves [$net getName] [list $net $x $y]
      }
    }
  }
}

# Hang each macro on the register tree by a copy of the nearest leaf's cell, fed from that leaf's own input net
# A leaf cannot drive the macro's clock pins itself, because their 25 fF each would slow the registers on that leaf by 30 ps and more.
set macros [dict create]
foreach detached $::detached_clock_pins {
  lassign $detached name pin_name
  dict lappend macros $name $pin_name
}
set count 0
dict for {name pin_names} $macros {
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net_name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no leaf of the register tree for $name"
  }
  foreach term [$best getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_inst [$term getInst]
    }
  }
  set master [$leaf_inst getMaster]
  set driver [odb::dbInst_create $block $master clock_macro_buffer_$count]
  set net [odb::dbNet_create $block clock_macro_$count]
  $net setSigType CLOCK
  foreach term [$driver getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] != "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] == "INPUT"} {
      $term connect [[$leaf_inst findITerm [$mterm getName]] getNet]
    } else {
      $term connect $net
    }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, a copy of %s %.1f um away" $name [$driver getName] [$leaf_inst getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr count
}
if {$count > 0} {
  global_connect
  detailed_placement
}

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
if {[info exists ::env(CTS_REPAIR_IN_MODES)]} {
  source $::env(FLOW_DIR)/modes.tcl
} else {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Delay the blocks' clock pins alike
# Add a buffer in the spine beside every block clock pin until the hold slack at the ports that face the blocks on the east, south and north edges is split evenly between inputs and outputs, since the view's longest clock path, which the tree balances, lies well above its registers' mean.
if {[info exists ::env(BLOCK_CLOCK_BUFFER)]} {
  set inputs {}
  set outputs {}
  set pins {}
  set die [$block getDieArea]
  foreach term [$block getBTerms] {
    set box [$term getBBox]
    if {[$term getSigType] != "SIGNAL" || ([$box xMax] < [$die xMax] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax])} {
      continue
    }
    if {[$term getIoType] == "INPUT"} {
      lappend inputs [get_ports [$term getName]]
    } else {
      lappend outputs [get_ports [$term getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  if {$inputs == {} || $outputs == {}} {
    error "clock tree: no input or no output port faces the blocks"
  }
  for {set i 0} {$i < 6} {incr i} {
    set into [get_property [lindex [find_timing_paths -path_delay min -from $inputs] 0] slack]
    set out_of [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]
    puts [format "clock tree: hold at the edge ports %.1f ps in, %.1f ps out, %d buffers before each block" $into $out_of $i]
    if {$out_of > $into - $::env(BLOCK_CLOCK_STEP)} {
      break
    }
    foreach pin $pins {
      set term [$block findITerm [get_full_name $pin]]
      lassign [$term getAvgXY] found x y
      set x [expr {[[[$term getInst] getBBox] xMin] / double([$block getDbUnitsPerMicron]) - 3.0}]
      set y [expr {$y / double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin -buffer_name clock_delay -net_name clock_delay \
        -location [list $x $y]

      # Drop the tree's spacing rule from the short net into the pin, where the partition's edge leaves it no room
      [$term getNet] setNonDefaultRule NULL
    }
    estimate_parasitics -placement
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
