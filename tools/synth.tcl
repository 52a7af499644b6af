# Synthesis of one level

# Read the words of the command line
set options [dict create -blackbox {} -threads 4]
foreach {key value} $argv {
  dict lappend options $key $value
}
set top [lindex [dict get $options -top] 0]
set out_dir [lindex [dict get $options -out] 0]
set sdc_file [lindex [dict get $options -sdc] 0]
set file_list [lindex [dict get $options -files] 0]
set threads [lindex [dict get $options -threads] end]
file mkdir $out_dir

# Read the slow corner in three Vt flavours, then the macros
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# Bar the cells that placement and scan cannot use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_thread_count $threads

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the test clock and reset muxes whole, since gatesyn cuts a case analysis at its own pin and carries no constant through logic
set_keep_hierarchy clock_mux*
set_keep_hierarchy test_mux*

# Read the sources
set sources [split [string trim [read [open $file_list]]] "\n"]
foreach module [dict get $options -blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top $sources

# Read the constraints, which source the sign-off port budget procedures
read_sdc -read_dir /opt/signoff $sdc_file

# Stop the test clock at every mux, as test_mode low does in layout and sign-off
foreach pin [get_pins -quiet *clock_mux*/clk1] {
  set_case_analysis 0 $pin
}

# Build and write
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Count the cells of each Vt flavour
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach line [split [read [open $out_dir/cells.txt]] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour] $count
  }
}
set total 0
dict for {flavour count} $counts {
  incr total $count
}
set report [open $out_dir/vt.txt w]
dict for {flavour count} $counts {
  puts $report [format "%-5s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
