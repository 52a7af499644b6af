# Proof for the hold false paths to scan inputs in the functional and BIST modes
# The constraints of those modes drop the hold check from tck to the core's scan inputs, and from the core clocks to the TAP's.
# The TAP's registers are also clocked by clk through the test multiplexers, so a part of those paths lies inside one clock.
# Every register whose scan input the constraints name must have its scan enable at a constant 0 in the mode, so that its
# scan input is never loaded and no hold check on it can matter.

proc stop {message} {
  puts "scan_false_path: FAIL: $message"
  exit 1
}

foreach lib $::env(PROOF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROOF_CHAIN_NETLIST)
read_verilog $::env(PROOF_ARRAY_NETLIST)
if {![link_design -no_black_boxes dpd_array]} {
  stop "dpd_array does not link"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PROOF_SDC)} message]} {
  stop "cannot read $::env(PROOF_SDC): $message"
}

# The pins that the constraints name, which must exist
set named 0
set loaded {}
foreach name {tck_scan_inputs core_scan_inputs} {
  if {![info exists ::$name] || ![llength [set ::$name]]} {
    stop "the constraints name no pins in $name"
  }
  foreach pin [set ::$name] {
    incr named
    set cell [get_cells -of_objects $pin]
    set enable [get_pins -quiet -of_objects $cell -filter "name == SE"]
    if {[llength $enable] != 1} {
      lappend loaded "[get_full_name $pin] (no scan enable)"
      continue
    }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} {
      lappend loaded "[get_full_name $enable] is $value"
    }
  }
}
puts "scan_false_path: [file tail $::env(PROOF_SDC)]: $named scan inputs named, [llength $loaded] whose register can load them"
foreach item [lrange $loaded 0 9] {
  puts "scan_false_path: $item"
}
if {[llength $loaded]} {
  stop "[llength $loaded] scan inputs can be loaded in this mode"
}
puts "scan_false_path: PASS, every named scan input has its scan enable at a constant 0"
