# Flat timing of the array

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set partitions {u_chain0 u_chain1 u_chain2 u_chain3 u_chain4 u_chain5 u_chain6 u_chain7}
puts "flat_timing: $mode at $corner"

proc stop {message} {
  puts "flat_timing: $::mode $::corner FAIL: $message"
  exit 1
}

# Refuse a missing input before the long reads
foreach name {FLAT_CHAIN_NETLIST FLAT_CHAIN_SPEF FLAT_ARRAY_NETLIST FLAT_ARRAY_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name)"
  }
}

# Read the standard cells and register files of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}
puts "flat_timing: [llength $libraries] libraries read"

# Link the top with the partition's own netlist under every instance
# The linker makes a black box of a cell or module that it cannot find and only warns, so its messages are searched.
if {[catch {
  read_verilog $::env(FLAT_CHAIN_NETLIST)
  read_verilog $::env(FLAT_ARRAY_NETLIST)
} message]} {
  stop "cannot read a netlist: $message"
}
with_output_to_variable link_messages {
  link_design dpd_array
  set ::linked 1
}
if {![info exists linked] || [regexp -line {^(Error|Warning).*not found} $link_messages]} {
  puts $link_messages
  stop "cannot link dpd_array"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "dpd_chain"} {
    stop "$partition is not an instance of dpd_chain"
  }
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    stop "$partition is empty after linking"
  }
}
puts "flat_timing: linked dpd_array with [llength $partitions] partitions"

# Read the top's constraints of the mode, with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "cannot read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]
puts "flat_timing: read [file tail $::env(FLAT_SDC)]"

# Annotate the top's wires, then each partition's, after the loads of the constraints
if {[catch {read_spef $::env(FLAT_ARRAY_SPEF)} message]} {
  stop "cannot read $::env(FLAT_ARRAY_SPEF): $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $::env(FLAT_CHAIN_SPEF)} message]} {
    stop "cannot read $::env(FLAT_CHAIN_SPEF) for $partition: $message"
  }
}
puts "flat_timing: parasitics read for the top and [llength $partitions] partitions"

# Check that every driver with a load has its wires
# A driver without a load (such as the unused CON of a half adder) has no wire to annotate and is passed over.
# The nets that cross a partition's edge are split between two SPEF files, so they count as partly annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot parse the parasitic annotation report"
}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads] > 0} {
    incr missing
    if {$missing <= 5} {
      puts "flat_timing: no parasitics at $name"
    }
  }
}
puts "flat_timing: $unannotated drivers without parasitics ($missing of them with loads), $partial partly annotated"
if {$missing > 0} {
  stop "$missing drivers with loads have no parasitics"
}

# Sort the registers by level
set registers(top) {}
foreach partition $partitions {
  set registers($partition) {}
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^(u_chain\d)/} $name -> partition]} {
    lappend registers($partition) $cell
  } else {
    lappend registers(top) $cell
  }
}
set partition_registers {}
foreach partition $partitions {
  set partition_registers [concat $partition_registers $registers($partition)]
}
puts "flat_timing: [llength $registers(top)] top registers, [llength $partition_registers] in the partitions"

# Summarize the whole design
set summary_file [open $out_dir/${mode}_${corner}.summary w]
set endpoints [sta::endpoint_count]
set setup_worst [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
puts $summary_file [format "total endpoints %d setup_worst %.1f setup_tns %.1f setup_failing %d hold_worst %.1f hold_tns %.1f hold_failing %d" \
  $endpoints $setup_worst $setup_tns $setup_failing $hold_worst $hold_tns $hold_failing]

# Name the ends of a group, or none for the whole array
proc ends_of {from to} {
  set ends {}
  if {$from != "all"} {
    lappend ends -from $from
  }
  if {$to != "all"} {
    lappend ends -to $to
  }
  return $ends
}

# Report the worst path of a group, as a summary line and in full
set paths_file [open $out_dir/${mode}_${corner}_paths.rpt w]
proc report_group {label from to side} {
  set ends [find_timing_paths {*}[ends_of $from $to] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $::summary_file "path $label $side none"
    return
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [[$end vertex] pin]]
  puts $::summary_file [format "path %s %s %.1f %s %s" $label $side [sta::time_sta_ui [$end slack]] $start $finish]
  with_output_to_variable text [list report_checks {*}[ends_of $from $to] -path_delay $side -group_path_count 1 \
    -fields {slew cap fanout} -digits 1]
  puts $::paths_file "# $label, $side"
  puts $::paths_file $text
}

# Check setup at the slow corner only, and hold at both
set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}

# Report the paths between the top and the partitions, after the worst path of all
foreach side $sides {
  report_group worst all all $side
  report_group top_to_partition $registers(top) $partition_registers $side
  report_group partition_to_top $partition_registers $registers(top) $side
  report_group input_to_partition [all_inputs -no_clocks] $partition_registers $side
  report_group partition_to_output $partition_registers [all_outputs] $side
  report_group spine $registers(top) $registers(top) $side
}

# Report the receive bus between neighbours and the paths inside each partition
foreach side $sides {
  for {set index 0} {$index < 7} {incr index} {
    set south u_chain$index
    set north u_chain[expr {$index + 1}]
    report_group receive_bus_$south $registers($south) $registers($north) $side
  }
  foreach partition $partitions {
    report_group inside_$partition $registers($partition) $registers($partition) $side
  }
}
close $paths_file
puts "flat_timing: worst paths written to ${mode}_${corner}_paths.rpt"

# Write the clock arrival of every flip-flop on one clock
# The register list of a clock also holds registers that another clock reaches through a test mux, so each pin is kept only under the one clock that it sees.
set arrival_file [open $out_dir/${mode}_${corner}.arrival w]
set unclocked 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    set cell [$pin instance]
    set pin_clocks [get_property $pin clocks]
    if {[get_property $cell is_macro] || [llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock_name} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) == Inf || abs($late) == Inf} {
      incr unclocked
      continue
    }
    set level top
    regexp {^(u_chain\d)/} $name -> level
    puts $arrival_file [format "%s %s %s %.2f %.2f" $clock_name $level $name $early $late]
  }
}

# Add the clock arrival at the first cell inside each partition's clock pin
foreach partition $partitions {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
    set name [get_full_name $pin]
    if {[string match $partition/*/* $name] && [get_property $pin direction] eq "input"} {
      puts $arrival_file [format "clock_pin %s %s %.2f %.2f" $partition $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
close $arrival_file
puts "flat_timing: $unclocked registers see no clock edge"
puts $summary_file "unclocked $unclocked"

# Compare the partitions' mean clock arrival with the top's
set arrivals [open $out_dir/${mode}_${corner}.arrival r]
while {[gets $arrivals line] >= 0} {
  lassign [split $line " "] clock_name level name early late
  if {$clock_name ne "clk"} {
    continue
  }
  lappend latency($level) [expr {($early + $late) / 2.0}]
  lappend latency(all) [expr {($early + $late) / 2.0}]
}
close $arrivals
if {![info exists latency(top)] || ![info exists latency(all)]} {
  stop "no clock arrival found at the registers of clk"
}
foreach level [concat top $partitions all] {
  if {![info exists latency($level)]} {
    stop "no clock arrival found at the registers of $level"
  }
  set values $latency($level)
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set mean_latency($level) $mean
  set offset [expr {$mean - $mean_latency(top)}]
  puts $summary_file [format "arrival %s %d %.1f %.1f %.1f %.1f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $offset]
}
close $summary_file

# Print the outcome
set spread [expr {[tcl::mathfunc::max {*}$latency(all)] - [tcl::mathfunc::min {*}$latency(all)]}]
set verdict PASS
if {$hold_worst < 0 || ($corner eq "SS" && $setup_worst < 0)} {
  set verdict FAIL
}
if {$corner eq "SS"} {
  set setup_text [format "setup worst %.1f TNS %.1f (%d failing)" $setup_worst $setup_tns $setup_failing]
} else {
  set setup_text "setup not checked"
}
puts [format "flat_timing: %s %s %s, hold worst %.1f TNS %.1f (%d failing), %d endpoints, %d registers without a clock edge, clk arrival %.1f to %.1f ps %s" \
  $mode $corner $setup_text $hold_worst $hold_tns $hold_failing $endpoints $unclocked \
  [tcl::mathfunc::min {*}$latency(all)] [tcl::mathfunc::max {*}$latency(all)] $verdict]
if {$verdict ne "PASS"} {
  exit 2
}
exit 0
