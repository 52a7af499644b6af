# Partitions stacked in one column, a port margin in from the east, south and north edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster dpd_chain]
set pitch [expr {[$master getHeight] + round($::env(FLOORPLAN_CHANNEL_Y) * $dbu)}]
set x [expr {round($::env(FLOORPLAN_SPINE) * $dbu)}]
set y [expr {round($::env(FLOORPLAN_PORT_MARGIN) * $dbu)}]

# Find the partitions by master and place u_chain0 at the south margin, each next one a channel above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "dpd_chain"} {
    continue
  }
  if {![regexp {^u_chain(\d+)$} [$inst getName] -> k]} {
    error "partition [$inst getName] has no index"
  }

  # Place through the database, since place_macro refuses u_chain7, whose top edge lies above the last whole row
  $inst setOrient R0
  $inst setLocation $x [expr {$y + $k * $pitch}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %s R0 at %.3f %.3f" [$inst getName] [expr {$x / double($dbu)}] [expr {($y + $k * $pitch) / double($dbu)}]]
}
