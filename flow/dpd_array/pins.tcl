# Top pins by side, lined up with the partitions' pins

source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set master [[ord::get_db] findMaster dpd_chain]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set pitch [expr {$partition_height + $::env(FLOORPLAN_CHANNEL_Y)}]
set frame [list $::env(FLOORPLAN_SPINE) $::env(FLOORPLAN_PORT_MARGIN) $pitch $width $height]

# Place a top pin on the die edge in line with partition k's pin, on the same layer and track
proc place_beside_partition {port k pin side frame} {
  lassign $frame spine margin pitch width height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm [[[ord::get_db] findMaster dpd_chain] findMTerm $pin]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {$spine + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
  set y [expr {$margin + $k * $pitch + ([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
  switch $side {
    west {set x 0}
    east {set x $width}
    south {set y 0}
    north {set y $height}
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [pin_size $layer] -force_to_die_boundary
}

# Line up the stream, test and receive-bus pins with the partitions
set aligned 0
for {set k 0} {$k < 8} {incr k} {
  for {set j 0} {$j < 28} {incr j} {
    place_beside_partition s_axis_tx_tdata\[[expr {28 * $k + $j}]\] $k s_axis_tx_tdata\[$j\] west $frame
  }
  place_beside_partition s_axis_tx_tvalid\[$k\] $k s_axis_tx_tvalid west $frame
  place_beside_partition s_axis_tx_tready\[$k\] $k s_axis_tx_tready west $frame
  for {set j 0} {$j < 32} {incr j} {
    place_beside_partition m_axis_dac_tdata\[[expr {32 * $k + $j}]\] $k m_axis_dac_tdata\[$j\] east $frame
  }
  place_beside_partition m_axis_dac_tvalid\[$k\] $k m_axis_dac_tvalid east $frame
  for {set j 0} {$j < 8} {incr j} {
    place_beside_partition scan_in\[[expr {8 * $k + $j}]\] $k scan_in\[$j\] west $frame
    place_beside_partition scan_out\[[expr {8 * $k + $j}]\] $k scan_out\[$j\] west $frame
  }
  incr aligned [expr {28 + 2 + 32 + 1 + 16}]
}
for {set i 0} {$i < 256} {incr i} {
  place_beside_partition rx_in_data\[$i\] 0 rx_in_data\[$i\] south $frame
  place_beside_partition rx_out_data\[$i\] 7 rx_out_data\[$i\] north $frame
}
place_beside_partition rx_in_valid 0 rx_in_valid south $frame
place_beside_partition rx_out_valid 7 rx_out_valid north $frame
puts "pins: [expr {$aligned + 514}] pins lined up with the partitions"

# Put the top's own scan chains beside their quarter of the spine, and the hub's ports at mid-height
set west {}
for {set k 0} {$k < 4} {incr k} {
  set band [expr {($k + 0.5) * $height / 4}]
  lappend west [list scan_in\[[expr {64 + $k}]\] $band] [list scan_out\[[expr {64 + $k}]\] $band]
}
place_pin_row $west west M4 3

lassign $::env(FLOORPLAN_HUB) hub_low hub_high
set hub [expr {($hub_low + $hub_high) / 2}]
set west {}
foreach pattern {clk rst_n axil_rst_n axil_aclk s_axil_* s_axis_obs_* tck trst_n tap_* test_mode scan_en} {
  foreach port [port_names $pattern] {
    lappend west [list $port $hub]
  }
}
place_pin_row $west west M4 3
