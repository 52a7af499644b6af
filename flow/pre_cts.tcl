# Clock tree preparation

# Estimate the tree's wires on M5, since the platform's clock wire value is nearly three times the resistance of M5
set_wire_rc -clock -layer M5

# Take the register files off the clock net, so that the tree builder puts them on the register tree and not on a tree of their own
set ::detached_clock_pins {}
set block [ord::get_db_block]
if {[info exists ::env(MACRO_CLOCK_MASTERS)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set term [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      lappend ::detached_clock_pins [list [$inst getName] [[$term getMTerm] getName]]
      $term disconnect
    }
  }
}
puts "clock tree: [llength $::detached_clock_pins] macro clock pins detached"
