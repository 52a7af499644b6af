# Register-file clock pins and data paths

# Read the design at one corner
set corner $::env(REVIEW_CORNER)
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_${corner}_nldm_2*.lib*]
lappend libraries {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*x64.lib]

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

# Read the layout, or the netlist on the kit's abstracts
if {[info exists ::env(REVIEW_ODB)]} {
  read_db $::env(REVIEW_ODB)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/fakeregfile_64x64.lef
  read_lef build/dpd_chain/macros/fakeregfile_128x64.lef
  if {[info exists ::env(REVIEW_DEF)]} {
    read_def $::env(REVIEW_DEF)
  } else {
    read_verilog $::env(REVIEW_NETLIST)
    link_design dpd_chain
  }
}

# Budgets count from the mean clock arrival once a tree exists
if {[info exists ::env(REVIEW_SPEF)]} {
  read_spef $::env(REVIEW_SPEF)
  set ::clock_tree_built 1
}

read_sdc $::env(REVIEW_SDC)

# Ideal clocks on a netlist without a tree
if {[info exists ::env(REVIEW_SPEF)]} {
  set_propagated_clock [all_clocks]
}

puts "macro_paths: $corner, [llength [get_cells *]] top cells, SDC $::env(REVIEW_SDC)"

# Time the design before any property is read
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Format a slack in ps
proc ps {value} {
  if {$value eq "" || [string is alpha $value]} {
    return $value
  }
  return [format %.1f $value]
}

# Take the worst of one property over pins
proc worst {pins property} {
  set result INF
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || [string is alpha $value]} continue
    if {$result eq "INF" || $value < $result} {
      set result $value
    }
  }
  return $result
}

# Report every register file
puts [format "%-44s %8s %8s %8s %9s %9s %9s %9s" macro rclk wclk skew in_setup in_hold out_setup out_hold]
foreach macro [get_cells -filter "ref_name =~ fakeregfile_*" *] {
  set name [get_full_name $macro]
  set read_clock [get_pins $name/rclk]
  set write_clock [get_pins $name/wclk]
  set inputs [get_pins -filter "direction == input" $name/*]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs {get_full_name $pin}] {/(rclk|wclk)$}]
  set outputs [get_pins $name/rdata_out*]

  set read_arrival [get_property $read_clock arrival_max_rise]
  set write_arrival [get_property $write_clock arrival_max_rise]
  set skew [expr {$read_arrival - $write_arrival}]

  puts [format "%-44s %8s %8s %8s %9s %9s %9s %9s" $name [ps $read_arrival] [ps $write_arrival] [ps $skew] \
    [ps [worst [get_pins $inputs] slack_max]] [ps [worst [get_pins $inputs] slack_min]] \
    [ps [worst $outputs slack_max]] [ps [worst $outputs slack_min]]]
}

# Report every clock gate's enable check
puts [format "%-60s %9s %9s %8s" gate setup hold clk]
set enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  lappend enables $enable
  puts [format "%-60s %9s %9s %8s" $name [ps [get_property $enable slack_max]] [ps [get_property $enable slack_min]] \
    [ps [get_property [get_pins $name/CLK] arrival_max_rise]]]
}

# Show the worst path into a gate enable
if {[llength $enables]} {
  report_checks -path_delay max -to $enables -digits 1
  report_checks -path_delay min -to $enables -digits 1
}

puts "macro_paths: done"
