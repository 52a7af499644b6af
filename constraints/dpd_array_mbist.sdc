# Array top, memory BIST mode

# Core clock
create_clock -name clk -period 813.8 [get_ports clk]

# Register-bus clock, divided by two, and its copy forwarded to the register-bus master
set divider_buffer [get_pins {u_clocks.u_axi_clock_buffer.u_cell/Y}]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $divider_buffer
create_generated_clock -name axil_aclk -master_clock axi_clk -source $divider_buffer -divide_by 1 [get_ports axil_aclk]

# TAP clock, asynchronous to the core
create_clock -name tck -period 20000 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the register files, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Hold the test pins as in functional mode, since the BIST engines run on the core clock and are started through the TAP
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream in
set_input_delay {*}$outside -max 325 [get_ports {s_axis_tx_tdata[*] s_axis_tx_tvalid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tx_tdata[*] s_axis_tx_tvalid[*]}]
set_output_delay {*}$outside -max 325 [get_ports {s_axis_tx_tready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tx_tready[*]}]

# Stream out
set_output_delay {*}$outside -max 365 [get_ports {m_axis_dac_tdata[*] m_axis_dac_tvalid[*]}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_dac_tdata[*] m_axis_dac_tvalid[*]}]

# Feedback from the observation receiver
set_input_delay {*}$outside -max 365 [get_ports {s_axis_obs_tdata[*] s_axis_obs_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_obs_tdata[*] s_axis_obs_tvalid}]
set_output_delay {*}$outside -max 365 [get_ports s_axis_obs_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_obs_tready]

# Receive bus
set_input_delay {*}$outside -max 440 [get_ports {rx_in_data[*] rx_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {rx_in_data[*] rx_in_valid}]
set_output_delay {*}$outside -max 405 [get_ports {rx_out_data[*] rx_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rx_out_data[*] rx_out_valid}]

# Scan chains, idle with scan_en low but timed like the stream pins beside them
set_input_delay {*}$outside -max 325 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 325 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Register bus, timed from the forwarded clock at its pin
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock axil_aclk -max 810 $axil_inputs
set_input_delay -clock axil_aclk -min 0 $axil_inputs
set_output_delay -clock axil_aclk -max 810 $axil_outputs
set_output_delay -clock axil_aclk -min 0 $axil_outputs

# TAP
set tap_side [at_mean_arrival tck]
set_input_delay {*}$tap_side -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_side -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_side -max 8000 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_side -min 0 [get_ports {tap_tdo tap_tdo_en}]

# Asynchronous resets
# Bound each reset pin to its synchronizer, or to the TAP's clears, within one core period, and drop the hold check, since the pins have no clock.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports {rst_n axil_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n trst_n}]

# TAP to core: BIST start toggle and the mask that it qualifies
# Bound the toggle and the mask alike to one core period, far below the two-flop synchronizer that the mask waits for, and drop the hold check between the unrelated clocks.
set tck_to_clk [get_pins {u_bist.u_start_sync.stage[0]*/D u_bist.bist_start*/D}]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tck] -to $tck_to_clk
set_false_path -hold -from [get_clocks tck] -to $tck_to_clk

# Core to TAP: BIST status into its synchronizers
# Bound the status to one core period, so that the bits of one update reach their synchronizers in the same tck cycle or the next, and drop the hold check.
set clk_to_tck [get_pins {u_tap.u_status_sync.stage[0]*/D}]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks clk] -to $clk_to_tck
set_false_path -hold -from [get_clocks clk] -to $clk_to_tck

# Scan links between the TAP and the core
# With scan_en held low no scan input is selected, so the links of the top's chains that cross between tck and the core clocks carry no data here. Bound them like the other crossings, and drop their hold check, since the shift mode times them on clk. Before scan is stitched there are no such pins.
set tck_scan_inputs [get_pins -quiet -of_objects [all_registers -cells -clock tck] -filter "name == SI"]
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -cells -clock {clk axi_clk}] -filter "name == SI"]
if {[llength $tck_scan_inputs] > 0} {
  set_max_delay -ignore_clock_latency 813.8 -from [get_clocks {clk axi_clk}] -to $tck_scan_inputs
  set_false_path -hold -from [get_clocks {clk axi_clk}] -to $tck_scan_inputs
  set_max_delay -ignore_clock_latency 813.8 -from [get_clocks tck] -to $core_scan_inputs
  set_false_path -hold -from [get_clocks tck] -to $core_scan_inputs
}
