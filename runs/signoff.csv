name,figure,value
dpd_array,bench_tx_latency_cycles,12
dpd_array,bench_tx_samples_per_cycle,1
dpd_array,cell_area_um2,2121.83
dpd_array,core_area_um2,114242
dpd_array,die_area_um2,114255
dpd_array,excepted_endpoints,1832
dpd_array,exceptions,28
dpd_array,hold_slack_ns,0.010215
dpd_array,max_delays_ns,0.8138
dpd_array,period_ns,0.8138
dpd_array,power_mw,505.266
dpd_array,setup_slack_ns,0.00728
dpd_array,synth_cells,9176
dpd_array,timed_endpoints,35178
dpd_array,tx_msps,1228.8
dpd_array,wire_length_um,182100
dpd_chain,bench_tx_latency_cycles,12
dpd_chain,bench_tx_samples_per_cycle,1
dpd_chain,cell_area_um2,4383.01
dpd_chain,core_area_um2,10176.4
dpd_chain,die_area_um2,10660.3
dpd_chain,excepted_endpoints,0
dpd_chain,exceptions,8
dpd_chain,hold_slack_ns,0.009806
dpd_chain,period_ns,0.8138
dpd_chain,power_mw,62.3058
dpd_chain,setup_slack_ns,0.017934
dpd_chain,synth_cells,25273
dpd_chain,timed_endpoints,39136
dpd_chain,wire_length_um,163378
