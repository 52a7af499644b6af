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

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect every scan cell with its centre, clock edge, clock net and scan input
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^SDF([HL])} $master -> edge]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set edge H
    set scan_input [[$block findInst ${name}_scan_mux] findITerm B2]
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [[$inst findITerm CLK] getNet]
  set first_stage [regexp {\.stage\[0\]} [string map {\\ {}} $name]]
  lappend cells [list $inst $x $y $edge $clock $scan_input $first_stage]
}
set total [llength $cells]
set first_stages [llength [lsearch -all -index 6 $cells 1]]
puts "scan: $total scan cells for $chain_count chains, $first_stages of them a synchronizer's first stage"

set map_file [open $::env(RESULTS_DIR)/scan_chains.map w]
puts $map_file "# chain position instance cell clock_net inverts"

# Cut the cells into bands of equal count from south to north, one chain a band
set cells [lsort -real -index 2 $cells]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set band [lrange $cells $first $last]

  # Snake through strips about 2 um tall, east then west, so that the chain starts and ends at the west edge
  set low [lindex $band 0 2]
  set high [lindex $band end 2]
  set strips [expr {max(2, 2 * round(($high - $low) / 4.32))}]
  set keyed {}
  foreach cell $band {
    set strip [expr {min($strips - 1, int(([lindex $cell 2] - $low) / ($high - $low + 1e-9) * $strips))}]
    if {$strip % 2 == 0} {
      set along [lindex $cell 1]
    } else {
      set along [expr {-[lindex $cell 1]}]
    }
    lappend keyed [list $strip $along $cell]
  }
  set snake {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend snake [lindex $item 2]
  }

  # Visit each minor clock branch in one pass at its median place, to keep lockup latches few
  set branches [dict create]
  set index 0
  foreach cell $snake {
    dict lappend branches [lindex $cell 4] $index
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
  foreach cell $snake {
    set clock [lindex $cell 4]
    if {$clock == $main} {
      set key $index
    } else {
      set places [dict get $branches $clock]
      dict incr rank $clock
      set key [expr {[lindex $places [expr {[llength $places] / 2}]] + 0.5 + [dict get $rank $clock] * 1e-6}]
    }
    lappend keyed [list $key $cell]
    incr index
  }

  # Shift falling-edge cells to the head, so that no rising-edge cell feeds one in the same cycle
  set falling {}
  set rising {}
  foreach item [lsort -real -index 0 $keyed] {
    set cell [lindex $item 1]
    if {[lindex $cell 3] == "L"} {
      lappend falling $cell
    } else {
      lappend rising $cell
    }
  }
  set chain [concat $falling $rising]

  # Keep a synchronizer's first stage off the end of the chain
  if {[lindex $chain end 6]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![lindex $chain $i 6]} {
        set moved [lindex $chain $i]
        set chain [linsert [lreplace $chain $i $i] end $moved]
        break
      }
    }
  }

  # Stitch from the scan input port, with a lockup latch wherever the clock net changes
  set in_port [$block findBTerm scan_in\[[expr {$k + $port_offset}]\]]
  set previous_net [$in_port getNet]
  if {$previous_net == "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_$k]
    $in_port connect $previous_net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  set chain_lockups 0
  foreach cell $chain {
    lassign $cell inst x y edge clock scan_input
    if {$previous_clock != "" && $clock != $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${k}_$chain_lockups]
      set lockup_net [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_q]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect $previous_clock
      [$lockup findITerm Q] connect $lockup_net
      place_beside $lockup $previous_inst
      puts $map_file "$k $position [string map {\\ {}} [$lockup getName]] [$lockup_master getName] [string map {\\ {}} [$previous_clock getName]] 0"
      set previous_net $lockup_net
      incr chain_lockups
      incr position
    }
    $scan_input connect $previous_net
    puts $map_file "$k $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [string map {\\ {}} [$clock getName]] 1"
    set previous_net [output_net $inst QN]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # Drive the scan output port from the last cell, through its old port buffer where there is one
  set out_port [$block findBTerm scan_out\[[expr {$k + $port_offset}]\]]
  set out_net [$out_port getNet]
  set driver ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver != "" && [string match BUF* [[$driver getMaster] getName]]} {
    set buffer $driver
    [$buffer findITerm A] disconnect
  } else {
    # Free the port from its old net, which may still drive other loads, and take the port's name off that net
    $out_port disconnect
    if {[string map {\\ {}} [$out_net getName]] == [$out_port getName]} {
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
  puts "scan: chain $k from [$in_port getName] to [$out_port getName], [llength $chain] flops, $chain_lockups lockup latches"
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
