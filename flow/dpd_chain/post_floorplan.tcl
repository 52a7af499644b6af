# Scan flops and the receive-bus stage

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flop that drives each receive-bus output, through at most two inverters or buffers
set stage {}
foreach port [concat [port_names rx_out_data*] rx_out_valid] {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      lappend stage $driver
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Keep that stage at mid-height over the bus channel
lassign $::env(FLOORPLAN_CHANNEL) channel_start channel_end
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half_height [expr {round(6.48 * $dbu)}]
set region [odb::dbRegion_create $block rx_stage]
odb::dbBox_create $region [expr {round($channel_start * $dbu)}] [expr {$middle - $half_height}] \
  [expr {round($channel_end * $dbu)}] [expr {$middle + $half_height}]
$region setRegionType INCLUSIVE
foreach inst $stage {
  $region addInst $inst
}
puts "floorplan: [llength $stage] receive-bus flops kept over the channel at mid-height"
