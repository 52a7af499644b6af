# Hand-off netlist under one set of constraints

set design $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)
set role $::env(HANDOFF_ROLE)
puts "handoff_session: $design, $role constraints [file tail $::env(HANDOFF_SDC)], corners $corners"

proc stop {message} {
  puts "handoff_session: FAIL: $message"
  exit 1
}

# Load the libraries of each corner, which are named where there are several
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Link the netlist, in which every cell must have a view
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $design]} {
  stop "$design does not link from the libraries alone"
}
set partitions [get_cells -quiet -filter "ref_name == dpd_chain" *]
puts "handoff_session: linked $design with [llength $partitions] partitions"

# Annotate the level's wires and those of every partition
# They are read before the constraints, so that the mean clock arrival counts the wires, and again after them, since a later load is timed wrongly until then.
proc read_parasitics {} {
  puts "handoff_session: reading parasitics"
  read_spef $::env(HANDOFF_SPEF)
  foreach partition $::partitions {
    read_spef -path [get_full_name $partition] $::env(HANDOFF_PARTITION_SPEF)
  }
  puts "handoff_session: parasitics read"
}
read_parasitics

# Read the constraints as they would be read after the clock tree
# The project's own constraints get every clock propagated, as in the flow and the sign-off, and the hand-off's are taken as they stand.
puts "handoff_session: reading constraints"
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  stop "cannot read $::env(HANDOFF_SDC): $message"
}
if {$role ne "handoff"} {
  set_propagated_clock [all_clocks]
}
puts "handoff_session: constraints read"
read_parasitics

# Write the constraints back, resolved, and time them too where one corner is loaded
if {$role eq "write"} {
  write_sdc -digits 6 $::env(HANDOFF_OUT).sdc
  puts "handoff_session: wrote [file tail $::env(HANDOFF_OUT).sdc]"
  if {[llength $corners] > 1} {
    exit 0
  }
}

# Write the edge of the core clock on which each register loads, and the level at which each latch is open
if {$role eq "edges"} {
  set file [open $::env(HANDOFF_OUT) w]
  foreach {options word} {{-edge_triggered -rise_clock} rise {-edge_triggered -fall_clock} fall
                          {-level_sensitive -rise_clock} high {-level_sensitive -fall_clock} low} {
    foreach cell [all_registers -cells {*}$options clk] {
      puts $file "[get_full_name $cell] $word"
    }
  }
  close $file
  puts "handoff_session: wrote [file tail $::env(HANDOFF_OUT)]"
  exit 0
}

# Report the worst slack, and the gaps that the constraints leave
check_setup -verbose > $::env(HANDOFF_OUT).gaps
set file [open $::env(HANDOFF_OUT).gaps]
set gaps [llength [lsearch -all -inline -not [split [read $file] "\n"] {}]]
close $file

# Write each port's worst setup and hold slack, or none where no timed path passes the port
set file [open $::env(HANDOFF_OUT).ports w]
foreach port [concat [all_inputs] [all_outputs]] {
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $port $side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks [format %.4f $slack]
    } else {
      lappend slacks none
    }
  }
  puts $file "[get_full_name $port] [join $slacks { }]"
}
close $file
puts [format "handoff_session: result setup %.4f hold %.4f gaps %d endpoints %d" \
  [worst_slack -max] [worst_slack -min] $gaps [sta::endpoint_count]]
