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

# Load a level's timing model, which the wrapper netlist instantiates in place of the level
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : ""}]
if {$model ne ""} {
  if {[llength $corners] > 1} {
    stop "a timing model is timed at its own corner alone"
  }
  read_liberty $model
}

# Link the netlist, in which every cell must have a view
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design -no_black_boxes $design]} {
  stop "$design does not link from the libraries alone"
}
set partitions {}
if {$model eq ""} {
  set partitions [get_cells -quiet -filter "ref_name == dpd_chain" *]
}
puts "handoff_session: linked $design with [llength $partitions] partitions"

# Annotate the level's wires and those of every partition, where there are any
# They are read before the constraints, so that the mean clock arrival counts the wires, and again after them, since a later load is timed wrongly until then.
# A model in its wrapper has none: its arcs hold the level's wires.
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]
if {$spef eq "" && $model eq ""} {
  stop "no parasitics for the netlist"
}
proc read_parasitics {} {
  if {$::spef eq ""} {
    return
  }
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
if {$role eq "model"} {
  # Take the driving cells out of the constraints of a model, which would count them into every arc
  set file [open $::env(HANDOFF_SDC)]
  set constraints [read $file]
  close $file
  set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
  if {$dropped == 0 || [string first set_driving_cell $constraints] >= 0} {
    stop "cannot take the driving cells out of $::env(HANDOFF_SDC)"
  }
  if {[catch {namespace eval :: $constraints} message]} {
    stop "cannot read $::env(HANDOFF_SDC): $message"
  }
  puts "handoff_session: $dropped driving cells left out"
} elseif {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  stop "cannot read $::env(HANDOFF_SDC): $message"
}
if {$role ne "handoff"} {
  set_propagated_clock [all_clocks]
}
puts "handoff_session: constraints read"
read_parasitics

# Write the level's timing model of this mode and corner
if {$role eq "model"} {
  if {[llength $corners] > 1} {
    stop "a timing model is written with one corner loaded"
  }
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
  puts "handoff_session: wrote [file tail $::env(HANDOFF_OUT)] as library $::env(HANDOFF_LIBRARY)"
  exit 0
}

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
