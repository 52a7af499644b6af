# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set muxed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  # Replace a plain flop by the scan flop of the same edge, drive and Vt, under the same name
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
    continue
  }

  # Put a scan multiplexer in front of a flop with an asynchronous set or reset, which has no scan twin
  if {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master -> flavour]} {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavour] ${name}_scan_mux]
    set invert [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_scan_invert]
    set mux_net [odb::dbNet_create $block ${name}_scan_data]
    set enable_low [odb::dbNet_create $block ${name}_scan_enable_low]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $enable_low
    [$mux findITerm B1] connect $scan_enable
    [$invert findITerm A] connect $scan_enable
    [$invert findITerm Y] connect $enable_low
    incr muxed
  }
}
puts "scan: $swapped flops swapped for scan flops, $muxed flops with asynchronous set or reset given a scan multiplexer"

# Read the constraints again, since exceptions on the replaced flops' pins were dropped with them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
