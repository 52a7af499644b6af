# Scan chains by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set port_offset 0
if {[info exists ::env(SCAN_PORT_OFFSET)]} {
  set port_offset $::env(SCAN_PORT_OFFSET)
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc output_net {inst} {
  set term [output_term $inst]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[[$term getMTerm] getName]]
    $term connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Liberty facts of a master: buffer, inverter, or the edge on which its clock pin loads it
proc cell_kind {master} {
  global cell_kinds
  if {[info exists cell_kinds($master)]} {
    return $cell_kinds($master)
  }
  set kind other
  set cell [sta::find_liberty_cell $master]
  if {$cell ni {"" NULL}} {
    if {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    }
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] == "Reg Clk to Q"} {
        set kind [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
  }
  set cell_kinds($master) $kind
  return $kind
}

proc inst_kind {inst} {
  return [cell_kind [[$inst getMaster] getName]]
}

# Count the inverters between a clock pin and the root of its clock, which is a port, a multiplexer or a gate
proc clock_inversions {term} {
  set inversions 0
  set net [$term getNet]
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set kind [inst_kind $driver]
    if {$kind == "inverter"} {
      incr inversions
    } elseif {$kind != "buffer"} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $inversions
}

# Follow a flop's output through buffers and inverters to the flops that it loads, and list any other load
proc output_loads {inst} {
  set flops {}
  set others {}
  set frontier [list [[output_term $inst] getNet]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {$net == "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend others [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [inst_kind $load]
      if {$kind in {buffer inverter}} {
        lappend frontier [[output_term $load] getNet]
      } elseif {$kind in {rise fall} && [[$iterm getMTerm] getName] == "D"} {
        lappend flops $load
      } else {
        lappend others [$load getName]
      }
    }
  }
  return [list $flops $others]
}

proc clean_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Collect every scan cell with its centre, clock net, edges and scan input
# A cell on an inverted clock loads on the falling edge of the shift clock, and so does a cell whose own clock pin is falling-edge.
set records [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set pin_edge [inst_kind $inst]
  if {$pin_edge ni {rise fall}} {
    continue
  }
  if {[$master findMTerm SI] != "NULL"} {
    set scan_input [$inst findITerm SI]
  } else {
    set mux [$block findInst [$inst getName]_scan_mux]
    if {$mux == "NULL"} {
      continue
    }
    set scan_input [$mux findITerm B2]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock_pin [$inst findITerm CLK]
  set falling [expr {($pin_edge == "fall") ^ ([clock_inversions $clock_pin] % 2)}]
  dict set records $inst [list $inst $x $y $falling [$clock_pin getNet] $scan_input $pin_edge]
}
set total [dict size $records]

# Tie each synchronizer's stages into one unit, first stage ahead, so that in shift too the first stage feeds its own next stage alone
set members [dict create]
set units [dict create]
set first_stages 0
dict for {inst record} $records {
  if {![regexp {^(.*)\.stage\[0\]} [clean_name $inst] -> wrapper]} {
    continue
  }
  incr first_stages
  set unit [list $record]
  set current $inst
  while {1} {
    lassign [output_loads $current] flops others
    set next [lindex $flops 0]
    set is_stage [expr {[llength $flops] == 1 && [string first "$wrapper.stage\[" [clean_name $next]] == 0}]
    if {$current == $inst && !($is_stage && [llength $others] == 0)} {
      error "scan: synchronizer stage [clean_name $inst] loads [lmap flop $flops {clean_name $flop}] $others, not its next stage alone"
    }
    if {!$is_stage || [dict exists $members $next]} {
      break
    }
    if {[lindex [dict get $records $next] 4] != [lindex $record 4]} {
      error "scan: [clean_name $next] is not on the clock of [clean_name $inst]"
    }
    lappend unit [dict get $records $next]
    dict set members $next $inst
    set current $next
  }
  dict set members $inst $inst
  dict set units $inst $unit
}
set units_in_order {}
dict for {inst record} $records {
  if {![dict exists $members $inst]} {
    lappend units_in_order [list $record]
  } elseif {[dict get $members $inst] == $inst} {
    lappend units_in_order [dict get $units $inst]
  }
}
puts "scan: $total scan cells for $chain_count chains, $first_stages of them a synchronizer's first stage"

set map_file [open $::env(RESULTS_DIR)/scan_chains.map w]
puts $map_file "# chain position instance cell clock_net inverts"

# Cut the units into bands of equal cell count from south to north, one chain a band, each unit where its first cell falls
set sorted [lsort -real -index {0 2} $units_in_order]
set bands [lrepeat $chain_count {}]
set k 0
set count 0
foreach unit $sorted {
  while {$k < $chain_count - 1 && $count >= ($k + 1) * $total / $chain_count} {
    incr k
  }
  lset bands $k [concat [lindex $bands $k] [list $unit]]
  incr count [llength $unit]
}

set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set band [lindex $bands $k]

  # Snake through strips about 2 um tall, east then west, so that the chain starts and ends at the west edge
  set low [lindex $band 0 0 2]
  set high [lindex $band end 0 2]
  set strips [expr {max(2, 2 * round(($high - $low) / 4.32))}]
  set keyed {}
  foreach unit $band {
    lassign [lindex $unit 0] inst x y
    set strip [expr {min($strips - 1, int(($y - $low) / ($high - $low + 1e-9) * $strips))}]
    if {$strip % 2 == 0} {
      set along $x
    } else {
      set along [expr {-$x}]
    }
    lappend keyed [list $strip $along $unit]
  }
  set snake {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend snake [lindex $item 2]
  }

  # Visit each minor clock branch in one pass at its median place, to keep lockup latches few
  set branches [dict create]
  set index 0
  foreach unit $snake {
    dict lappend branches [lindex $unit 0 4] $index
    incr index
  }
  set main ""
  dict for {clock places} $branches {
    if {$main == "" || [llength $places] > [llength [dict get $branches $main]]} {
      set main $clock
    }
  }
  set keyed {}
  set index 0
  set rank [dict create]
  foreach unit $snake {
    set clock [lindex $unit 0 4]
    if {$clock == $main} {
      set key $index
    } else {
      set places [dict get $branches $clock]
      dict incr rank $clock
      set key [expr {[lindex $places [expr {[llength $places] / 2}]] + 0.5 + [dict get $rank $clock] * 1e-6}]
    }
    lappend keyed [list $key $unit]
    incr index
  }

  # Shift falling-edge cells to the head, so that no rising-edge cell feeds one in the same cycle
  set falling_cells {}
  set rising_cells {}
  foreach item [lsort -real -index 0 $keyed] {
    set unit [lindex $item 1]
    if {[lindex $unit 0 3]} {
      lappend falling_cells {*}$unit
    } else {
      lappend rising_cells {*}$unit
    }
  }
  set chain [concat $falling_cells $rising_cells]

  # Stitch from the scan input port, with a lockup latch wherever the clock net changes between cells of one edge
  # From a falling-edge cell to a rising-edge one the data already has half a period of hold, so no latch goes there.
  set in_port [$block findBTerm scan_in\[[expr {$k + $port_offset}]\]]
  set in_net [$in_port getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_${k}_port]
    $in_port connect $in_net
  }

  # Feed the chain through a port buffer of its own, since the port had no load when the flow buffered the ports
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [inst_kind [[lindex $loads 0] getInst]] == "buffer"} {
    set previous_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
    [$buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block scan_in_$k]
    [$buffer findITerm Y] connect $previous_net
    place_beside $buffer [lindex [lindex $chain 0] 0]
  } else {
    error "scan: [$in_port getName] already has loads"
  }
  set previous ""
  set position 0
  set chain_lockups 0
  foreach cell $chain {
    lassign $cell inst x y falling clock scan_input
    if {$previous != "" && $clock != [lindex $previous 4] && $falling == [lindex $previous 3]} {
      set previous_inst [lindex $previous 0]
      set previous_clock [lindex $previous 4]
      if {[lindex $previous 6] != "rise"} {
        error "scan: [clean_name $previous_inst] loads on the falling edge of its clock pin, for which no lockup latch is provided"
      }
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${k}_$chain_lockups]
      set lockup_net [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_q]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect $previous_clock
      [$lockup findITerm Q] connect $lockup_net
      place_beside $lockup $previous_inst
      puts $map_file "$k $position [clean_name $lockup] [$lockup_master getName] [clean_name $previous_clock] 0"
      set previous_net $lockup_net
      incr chain_lockups
      incr position
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
    set inverts [expr {[[[output_term $inst] getMTerm] getName] == "QN"}]
    puts $map_file "$k $position [clean_name $inst] [[$inst getMaster] getName] [clean_name $clock] $inverts"
    set previous $cell
    incr position
  }
  set previous_inst [lindex $previous 0]

  # Drive the scan output port from the last cell, through its old port buffer where there is one
  set out_port [$block findBTerm scan_out\[[expr {$k + $port_offset}]\]]
  set out_net [$out_port getNet]
  set driver ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver != "" && [inst_kind $driver] == "buffer"} {
    set buffer $driver
    [$buffer findITerm A] disconnect
  } else {
    # Free the port from its old net, which may still drive other loads, and take the port's name off that net
    $out_port disconnect
    if {[clean_name $out_net] == [$out_port getName]} {
      $out_net rename scan_out_${k}_former
    }
    set out_net [odb::dbNet_create $block scan_out_$k]
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$buffer findITerm Y] connect $out_net
  }
  [$buffer findITerm A] connect $previous_net
  place_beside $buffer $previous_inst
  puts $map_file "$k end [$out_port getName] [llength $chain] flops $chain_lockups lockup latches"
  puts "scan: chain $k from [$in_port getName] to [$out_port getName], [llength $chain] flops ([llength $falling_cells] on the falling edge), $chain_lockups lockup latches"
  incr lockups $chain_lockups
}
close $map_file

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net != "NULL" && [$term isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
# Connect the supplies of the latches and buffers added above
global_connect

puts "scan: $chain_count chains stitched with $lockups lockup latches, map in $::env(RESULTS_DIR)/scan_chains.map"
