# Pin rows along the die edges

proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]] && [[$term getNet] getSigType] == "SIGNAL"} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    lappend tracks [expr {$position / double($dbu)}]
  }
  return $tracks
}

proc pin_size {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [expr {[$layer getWidth] / double($dbu)}]
  if {[$layer getDirection] == "HORIZONTAL"} {
    return [list 0.240 $wire]
  }
  return [list $wire 0.240]
}

proc nearest_slot {slots target} {
  set best 0
  for {set i 1} {$i < [llength $slots]} {incr i} {
    if {abs([lindex $slots $i] - $target) < abs([lindex $slots $best] - $target)} {
      set best $i
    }
  }
  return $best
}

# Place pins {name target} on a west or east edge, keeping their order and every n-th track
proc place_pin_row {pins side layer_name every} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {[$die yMin] / double($dbu) + 1.0}]
  set high [expr {[$die yMax] / double($dbu) - 1.0}]

  if {$side == "west"} {
    set x [expr {[$die xMin] / double($dbu)}]
  } else {
    set x [expr {[$die xMax] / double($dbu)}]
  }

  # Skip the tracks next to pins already placed on this edge
  set taken {}
  foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] == "NONE"} {
      continue
    }
    set box [$term getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 1.0} {
      lappend taken [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set tracks [track_positions $layer_name]
  set clearance [expr {$every * ([lindex $tracks 1] - [lindex $tracks 0]) - 0.001}]
  set slots {}
  set index 0
  foreach track $tracks {
    if {$track >= $low && $track <= $high && $index % $every == 0} {
      set free 1
      foreach y $taken {
        if {abs($y - $track) < $clearance} {
          set free 0
        }
      }
      if {$free} {
        lappend slots $track
      }
    }
    incr index
  }
  set count [llength $pins]
  set last [expr {[llength $slots] - 1}]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] slots on the $side edge"
  }

  # Centre each group of equal targets on its target, then push overlaps up and back down
  set pins [lsort -real -index 1 $pins]
  set wanted {}
  set start 0
  while {$start < $count} {
    set target [lindex $pins $start 1]
    set end $start
    while {$end + 1 < $count && [lindex $pins [expr {$end + 1}] 1] == $target} {
      incr end
    }
    set members [expr {$end - $start + 1}]
    set centre [nearest_slot $slots $target]
    for {set i 0} {$i < $members} {incr i} {
      lappend wanted [expr {$centre - $members / 2 + $i}]
    }
    set start [expr {$end + 1}]
  }
  set previous -1
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {max([lindex $wanted $i], $previous + 1, 0)}]
    lset wanted $i $slot
    set previous $slot
  }
  set next [expr {$last + 1}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set slot [expr {min([lindex $wanted $i], $next - 1)}]
    lset wanted $i $slot
    set next $slot
  }

  set size [pin_size $layer_name]
  for {set i 0} {$i < $count} {incr i} {
    set y [lindex $slots [lindex $wanted $i]]
    place_pin -pin_name [lindex $pins $i 0] -layer $layer_name -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
  }
  puts "pins: [llength $pins] on the $side edge, $layer_name, from y [lindex $slots [lindex $wanted 0]] to [lindex $slots [lindex $wanted end]]"
}

# Place a bus across the die, input bit i on the south edge and output bit i on the north edge at the same x
proc place_bus_pins {inputs outputs start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]

  # Alternate the bits between every second M5 track and every third M3 track
  set columns {}
  foreach {layer_name every} {M5 2 M3 3} {
    set tracks {}
    foreach track [track_positions $layer_name] {
      if {$track >= $start && $track <= $end} {
        lappend tracks $track
      }
    }
    set picked {}
    for {set i 0} {$i < [llength $tracks]} {incr i $every} {
      lappend picked [lindex $tracks $i]
    }
    dict set columns $layer_name $picked
  }
  set count [llength $inputs]
  set need5 [expr {($count + 1) / 2}]
  set need3 [expr {$count / 2}]
  if {$need5 > [llength [dict get $columns M5]] || $need3 > [llength [dict get $columns M3]]} {
    error "the channel from $start to $end holds too few tracks for $count bus bits"
  }

  # Centre each layer's share in the channel
  foreach {layer_name need} [list M5 $need5 M3 $need3] {
    set picked [dict get $columns $layer_name]
    set skip [expr {([llength $picked] - $need) / 2}]
    dict set columns $layer_name [lrange $picked $skip [expr {$skip + $need - 1}]]
  }

  for {set i 0} {$i < $count} {incr i} {
    if {$i % 2 == 0} {
      set layer_name M5
    } else {
      set layer_name M3
    }
    set x [lindex [dict get $columns $layer_name] [expr {$i / 2}]]
    set size [pin_size $layer_name]
    place_pin -pin_name [lindex $inputs $i] -layer $layer_name -location [list $x $bottom] \
      -pin_size $size -force_to_die_boundary
    place_pin -pin_name [lindex $outputs $i] -layer $layer_name -location [list $x $top] \
      -pin_size $size -force_to_die_boundary
  }
  puts "pins: $count bus bits on the south and north edges between x $start and $end"
}
