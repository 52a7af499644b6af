# Partition, layout flow

# Core clock
create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the register files, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream in
set_input_delay {*}$outside -max 425 [get_ports {s_axis_tx_tdata[*] s_axis_tx_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tx_tdata[*] s_axis_tx_tvalid}]
set_output_delay {*}$outside -max 425 [get_ports s_axis_tx_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tx_tready]

# Stream out
set_output_delay {*}$outside -max 415 [get_ports {m_axis_dac_tdata[*] m_axis_dac_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_dac_tdata[*] m_axis_dac_tvalid}]

# Receive bus
# The bus may change 20 ps ahead of the mean clock edge, so that its hold padding lies here, behind the pin, and not in the top's 40 ps share.
set_input_delay {*}$outside -max 480 [get_ports {rx_in_data[*] rx_in_valid}]
set_input_delay {*}$outside -min -20 [get_ports {rx_in_data[*] rx_in_valid}]
set_output_delay {*}$outside -max 445 [get_ports {rx_out_data[*] rx_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rx_out_data[*] rx_out_valid}]

# Spine pins: reset, feedback, register bus and BIST
# The top launches these no earlier than 20 ps after the mean clock and needs the outputs held as long, so hold is repaired where the data starts.
set spine_inputs [get_ports {rst_n fb_valid fb_data[*] reg_sel reg_we reg_addr[*] reg_wdata[*] bist_start[*]}]
set spine_outputs [get_ports {reg_rdata[*] reg_ack reg_err bist_done[*] bist_fail[*] bist_refused}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -max 400 $spine_outputs
set_output_delay {*}$outside -min -20 $spine_outputs

# Scan chains, idle with scan_en low but timed like the stream pins beside them
set_input_delay {*}$outside -max 425 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test pins, left free so that the shift paths get their hold repair at the core clock
set_input_delay {*}$outside -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 20 [get_ports {test_mode scan_en}]
