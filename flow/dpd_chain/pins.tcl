# Partition pins by side

source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Collect the west pins with the height they should sit at
set west {}
for {set k 0} {$k < 8} {incr k} {
  set band [expr {($k + 0.5) * $height / 8}]
  lappend west [list scan_in\[$k\] $band] [list scan_out\[$k\] $band]
}
foreach {pattern share} {
  bist_*           0.22
  s_axis_tx_*      0.40
  clk              0.50
  rst_n            0.50
  test_mode        0.50
  scan_en          0.50
  fb_*             0.62
  reg_*            0.80
} {
  foreach port [port_names $pattern] {
    lappend west [list $port [expr {$share * $height}]]
  }
}

# Place the west and east pins on every third M4 track
place_pin_row $west west M4 3

set east {}
foreach port [port_names m_axis_dac_*] {
  lappend east [list $port [expr {0.60 * $height}]]
}
place_pin_row $east east M4 3

# Place the receive bus over the channel, bit for bit at the same x on both edges
lassign $::env(FLOORPLAN_CHANNEL) channel_start channel_end
set inputs [concat [port_names rx_in_data*] rx_in_valid]
set outputs [concat [port_names rx_out_data*] rx_out_valid]
place_bus_pins $inputs $outputs $channel_start $channel_end
