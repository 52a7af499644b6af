# Spine and receive-bus paths of the release 1.2 top

# Read the slow corner and the partition's timing view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(SPINE_VIEW)

# Read the routed top with its parasitics
read_verilog $::env(SPINE_NETLIST)
link_design $::env(SPINE_TOP)
set ::clock_tree_built 1
read_sdc constraints/dpd_array_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPINE_SPEF)
puts "spine_paths: [llength [get_cells *]] top cells"

# Worst setup path into each spine stage, from the hub and back
foreach k {0 1 2 3 4 5 6 7} {
  foreach direction {down up} {
    if {$direction == "down"} {
      set ends [get_pins -quiet u_spine$k.*/D]
      if {[llength $ends] == 0} {
        set ends [get_pins -quiet "u_spine${k}*/D"]
      }
      set path [find_timing_paths -to $ends -path_delay max -group_path_count 1]
    } else {
      set starts [get_cells -quiet "u_spine${k}*"]
      set path [find_timing_paths -from $starts -path_delay max -group_path_count 1]
    }
    foreach p $path {
      set start [get_full_name [get_property $p startpoint]]
      set end [get_full_name [get_property $p endpoint]]
      puts [format "spine_paths: chain %d %-4s slack %7.1f ps  %s -> %s" $k $direction [get_property $p slack] $start $end]
    }
  }
}

# Receive bus between neighbouring partitions
foreach k {0 1 2 3 4 5 6} {
  set next [expr {$k + 1}]
  set path [find_timing_paths -from [get_pins u_chain$k/rx_out_data*] -to [get_pins u_chain$next/rx_in_data*] -path_delay max -group_path_count 1]
  foreach p $path {
    puts [format "spine_paths: receive bus %d to %d slack %7.1f ps  %s -> %s" $k $next [get_property $p slack] \
      [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
  }
}
# Receive bus at the block's south and north ports
foreach {name from to} [list "rx_in ports to u_chain0" [get_ports rx_in_*] [get_pins u_chain0/rx_in_*] \
                        "u_chain7 to rx_out ports" [get_pins u_chain7/rx_out_*] [get_ports rx_out_*]] {
  foreach delay {max min} {
    set path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    foreach p $path {
      puts [format "spine_paths: %s %s slack %7.1f ps  %s -> %s" $name $delay [get_property $p slack] \
        [get_full_name [get_property $p startpoint]] [get_full_name [get_property $p endpoint]]]
    }
  }
}
puts "spine_paths: done"
