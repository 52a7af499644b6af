# Tap-sum and multiplier paths of a synthesized partition

# Read the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read a routed netlist with its parasitics and the functional constraints, or a synthesized one with ideal clocks and no wires
read_verilog $::env(TAP_SUM_NETLIST)
link_design $::env(TAP_SUM_TOP)
if {[info exists ::env(TAP_SUM_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc constraints/dpd_chain_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TAP_SUM_SPEF)
} else {
  create_clock -name clk -period 813.8 [get_ports clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
  set_timing_derate -late 1.05 -cell_delay
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
puts "tap_sum_paths: [llength [get_cells *]] cells"

# Worst path into each group of registers
foreach {name pattern} {
  "tap sum" "u_predistorter.sum_*_e10*"
  "complex multiply, second stage" "u_predistorter.g_tap*u_multiplier.product*"
  "complex multiply, first stage" "u_predistorter.g_tap*u_multiplier.*_low*"
  "interpolator" "u_predistorter.g_tap*u_interpolator.gain*"
  "shadow accumulate" "u_bin_update.g_tap*u_accumulator.history_word*"
  "quantizer squares" "u_predistorter.u_quantizer.square*"
  "update term" "u_bin_update.g_tap*u_term.correlation*"
} {
  set ends [get_pins -quiet -hierarchical "$pattern/D"]
  if {[llength $ends] == 0} {
    set ends [get_pins -quiet "$pattern/D"]
  }
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1]
  foreach path $paths {
    puts [format "tap_sum_paths: %-32s %4d endpoints, slack %7.1f ps at %s" $name [llength $ends] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
puts "tap_sum_paths: done"
