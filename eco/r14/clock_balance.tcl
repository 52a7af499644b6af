# Clock balance of the top

# Load the slow corner alone, at which the level measurement is made
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BALANCE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc stop {message} {
  puts "clock balance: FAIL $message"
  exit 1
}

# Take the middle of the early and late arrival, as the level measurement does
proc middle_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) == Inf || abs($late) == Inf} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc top_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [middle_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Collect the top's own registers of clk, leaving out macros, pins that see a second clock and the divider of axi_clk
set top_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_property $pin instance]
  set clocks [get_property $pin clocks]
  if {[get_property $cell is_macro] || [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  if {[string match u_clocks.divider* [get_full_name $cell]]} {
    continue
  }
  lappend top_pins $pin
}
if {[llength $top_pins] == 0} {
  stop "no register of the top on clk"
}

# Place each partition's registers at its clock pin's arrival plus the mean latency that its view records
set latency_file [open $::env(BALANCE_LATENCY) r]
set partition_latency [string trim [read $latency_file]]
close $latency_file
if {![string is double -strict $partition_latency]} {
  stop "$::env(BALANCE_LATENCY) holds no latency"
}
proc partition_means {} {
  global block partition_latency
  set means {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend means [expr {[middle_arrival [get_pins [$inst getName]/clk]] + $partition_latency}]
    }
  }
  return $means
}

proc report_balance {stage} {
  global top_pins
  set means [partition_means]
  if {[llength $means] == 0} {
    stop "no partition in the top"
  }
  set top [top_mean $top_pins]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  puts [format "clock balance: %s: top registers %.1f ps, partitions %.1f to %.1f ps, offsets %+.1f to %+.1f ps" \
    $stage $top $low $high [expr {$low - $top}] [expr {$high - $top}]]
  return [list $top $low $high]
}

# Time the routed top on its extracted wires and aim its mean at the partitions' mean
# The partitions hold nearly all registers of clk, so their mean is the array's mean arrival, from which the port
# budgets count, and the top's own registers then see those budgets as the array does.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [report_balance before] top low high
set means [partition_means]
set target [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
set needed [expr {$target - $top}]
puts [format "clock balance: target %.1f ps, %.1f ps to add" $target $needed]

# Find the roots of the subtrees that reach no partition
# The top's tree is built against the longest clock path of the partition's view, and once routed it clocks the top's
# registers ahead of the partitions'. Its whole part below these roots is delayed together, so the divider, the register
# bus and the TAP's scan clock keep their timing against the top's registers. A net is marked by the sinks below it,
# walking up through buffers and inverters, and a root is a net with no partition clock pin below it whose parent has.
proc clock_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc tree_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] != "NULL"} {
      return $term
    }
  }
  return ""
}
set kind [dict create]
proc mark {net sink} {
  global kind
  while {$net != "NULL" && $net != ""} {
    set name [$net getName]
    if {[dict exists $kind $name]} {
      set old [dict get $kind $name]
      if {$old == $sink || $old == "mixed"} {
        return
      }
      set sink mixed
    }
    dict set kind $name $sink
    set driver [clock_driver $net]
    if {$driver == "" || ![is_tree_cell [$driver getInst]]} {
      return
    }
    set input [tree_input [$driver getInst]]
    if {$input == ""} {
      return
    }
    set net [$input getNet]
  }
}
set partitions 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [is_tree_cell [$term getInst]]} {
      continue
    }
    if {[[[$term getInst] getMaster] isBlock]} {
      mark $net block
      incr partitions
    } else {
      mark $net top
    }
  }
}
if {$partitions == 0} {
  stop "no partition clock pin on a clock net"
}
foreach pin $top_pins {
  set term [$block findITerm [get_full_name $pin]]
  if {$term == "NULL"} {
    stop "no pin [get_full_name $pin] in the database"
  }
  mark [$term getNet] top
}
set roots {}
dict for {name sink} $kind {
  if {$sink != "top"} {
    continue
  }
  set driver [clock_driver [$block findNet $name]]
  if {$driver == "" || ![is_tree_cell [$driver getInst]]} {
    continue
  }
  set input [tree_input [$driver getInst]]
  if {$input != "" && [dict get $kind [[$input getNet] getName]] != "top"} {
    lappend roots $input
  }
}
if {[llength $roots] == 0} {
  stop "no subtree clocks the top alone"
}

# Check that every register of the top on clk lies below a root
set below 0
foreach pin $top_pins {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {[dict get $kind [$net getName]] == "top"} {
    incr below
  }
}
if {$below != [llength $top_pins]} {
  stop "[expr {[llength $top_pins] - $below}] registers of the top share a leaf with a partition"
}
puts "clock balance: [llength $roots] subtrees clock the top alone, with all [llength $top_pins] of its registers on clk"
foreach input $roots {
  set inst [$input getInst]
  puts "clock balance: root at [$inst getName] ([[$inst getMaster] getName]), below net [[$input getNet] getName]"
}

# Add stages only when the top's registers arrive ahead of the target
set buffer $::env(BALANCE_BUFFER)
set stages 0
if {$needed > 0} {
  remove_fillers
  global_route -start_incremental

  # Put one stage in front of each root and judge its delay on placement estimates, then add the stages still needed
  proc add_stage {} {
    global roots buffer block
    foreach input $roots {
      set inst [$input getInst]
      lassign [$input getAvgXY] found x y
      set units [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
        -buffer_name clock_balance -net_name clock_balance -location [list [expr {$x / $units}] [expr {$y / $units}]]
      [$input getNet] setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  set estimated_before {}
  foreach pin $top_pins {
    lappend estimated_before [middle_arrival $pin]
  }
  add_stage
  incr stages
  estimate_parasitics -placement
  set steps {}
  foreach pin $top_pins before $estimated_before {
    lappend steps [expr {[middle_arrival $pin] - $before}]
  }
  set stage_delay [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  puts [format "clock balance: the first stage moves the registers by %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]]
  if {$stage_delay <= 0} {
    stop [format "a stage of %s adds %.1f ps" $buffer $stage_delay]
  }
  set wanted [expr {round($needed / $stage_delay)}]
  puts [format "clock balance: a stage of %s adds %.1f ps, %d stages in front of each root" $buffer $stage_delay $wanted]

  # Hand on the routed database unchanged where one stage would overshoot the target by more than it closes
  if {$wanted == 0} {
    puts "clock balance: no stage, since one would leave the top further from the target"
    file mkdir [file dirname $::env(BALANCE_OUT)]
    file copy -force $::env(BALANCE_ODB) $::env(BALANCE_OUT)
    file copy -force [file rootname $::env(BALANCE_ODB)].sdc [file rootname $::env(BALANCE_OUT)].sdc
    file mtime $::env(BALANCE_OUT) [clock seconds]
    puts "clock balance: wrote $::env(BALANCE_OUT)"
    exit 0
  }
  while {$stages < $wanted} {
    add_stage
    incr stages
  }

  # Legalize the new buffers alone, since a routed cell that moves leaves its wires open
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![string match clock_balance* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route the new nets, fill the rows again and join the new cells to the supplies
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set faults [check_wiring]
  puts "clock balance: $faults wiring faults"
  if {$faults != 0} {
    stop "$faults wiring faults after routing the new buffers"
  }

  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
puts "clock balance: [expr {$stages * [llength $roots]}] buffers in $stages stages"
report_balance after

# Hand the database to the timing ECO
file mkdir [file dirname $::env(BALANCE_OUT)]
write_db $::env(BALANCE_OUT)
file copy -force [file rootname $::env(BALANCE_ODB)].sdc [file rootname $::env(BALANCE_OUT)].sdc
puts "clock balance: wrote $::env(BALANCE_OUT)"
