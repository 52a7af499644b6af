name,figure,value
dpd_array,bench_tx_latency_cycles,12
dpd_array,bench_tx_samples_per_cycle,1
dpd_array,cell_area_um2,2160.71
dpd_array,core_area_um2,114242
dpd_array,die_area_um2,114255
dpd_array,excepted_endpoints,1832
dpd_array,exceptions,28
dpd_array,hold_slack_ns,0.013485
dpd_array,max_delays_ns,0.8138
dpd_array,period_ns,0.8138
dpd_array,power_mw,508.172
dpd_array,setup_slack_ns,0.030191
dpd_array,synth_cells,9176
dpd_array,timed_endpoints,35178
dpd_array,tx_msps,1228.8
dpd_array,wire_length_um,184424
dpd_array-eco1,bench_tx_latency_cycles,12
dpd_array-eco1,bench_tx_samples_per_cycle,1
dpd_array-eco1,cell_area_um2,2160.71
dpd_array-eco1,core_area_um2,114242
dpd_array-eco1,die_area_um2,114255
dpd_array-eco1,excepted_endpoints,1832
dpd_array-eco1,exceptions,28
dpd_array-eco1,hold_slack_ns,0.013485
dpd_array-eco1,max_delays_ns,0.8138
dpd_array-eco1,period_ns,0.8138
dpd_array-eco1,power_mw,508.279
dpd_array-eco1,setup_slack_ns,0.030186
dpd_array-eco1,synth_cells,9176
dpd_array-eco1,timed_endpoints,35178
dpd_array-eco1,tx_msps,1228.8
dpd_array-eco1,wire_length_um,184424
dpd_array-r12,bench_tx_latency_cycles,12
dpd_array-r12,bench_tx_samples_per_cycle,1
dpd_array-r12,cell_area_um2,2160.71
dpd_array-r12,core_area_um2,114242
dpd_array-r12,die_area_um2,114255
dpd_array-r12,excepted_endpoints,1832
dpd_array-r12,exceptions,28
dpd_array-r12,hold_slack_ns,0.013485
dpd_array-r12,max_delays_ns,0.8138
dpd_array-r12,period_ns,0.8138
dpd_array-r12,power_mw,368.284
dpd_array-r12,setup_slack_ns,0.030286
dpd_array-r12,synth_cells,9176
dpd_array-r12,timed_endpoints,35178
dpd_array-r12,tx_msps,1228.8
dpd_array-r12,wire_length_um,184424
dpd_array-r14,bench_tx_latency_cycles,12
dpd_array-r14,bench_tx_samples_per_cycle,1
dpd_array-r14,cell_area_um2,2190.78
dpd_array-r14,core_area_um2,114242
dpd_array-r14,die_area_um2,114255
dpd_array-r14,excepted_endpoints,1844
dpd_array-r14,exceptions,28
dpd_array-r14,hold_slack_ns,0.003337
dpd_array-r14,max_delays_ns,0.8138
dpd_array-r14,period_ns,0.8138
dpd_array-r14,power_mw,369.029
dpd_array-r14,setup_slack_ns,0.034123
dpd_array-r14,synth_cells,9181
dpd_array-r14,timed_endpoints,35198
dpd_array-r14,tx_msps,1228.8
dpd_array-r14,wire_length_um,178082
dpd_array_t3,bench_tx_latency_cycles,12
dpd_array_t3,bench_tx_samples_per_cycle,1
dpd_array_t3,cell_area_um2,2321.25
dpd_array_t3,core_area_um2,150292
dpd_array_t3,die_area_um2,150329
dpd_array_t3,excepted_endpoints,2484
dpd_array_t3,exceptions,28
dpd_array_t3,hold_slack_ns,0.015601
dpd_array_t3,max_delays_ns,0.8138
dpd_array_t3,period_ns,0.8138
dpd_array_t3,power_mw,493.835
dpd_array_t3,setup_slack_ns,0.044614
dpd_array_t3,synth_cells,9769
dpd_array_t3,timed_endpoints,37310
dpd_array_t3,tx_msps,1228.8
dpd_array_t3,wire_length_um,197424
dpd_chain,bench_tx_latency_cycles,12
dpd_chain,bench_tx_samples_per_cycle,1
dpd_chain,cell_area_um2,4408
dpd_chain,core_area_um2,10176.4
dpd_chain,die_area_um2,10660.3
dpd_chain,excepted_endpoints,0
dpd_chain,exceptions,8
dpd_chain,hold_slack_ns,0.009799
dpd_chain,period_ns,0.8138
dpd_chain,power_mw,62.6982
dpd_chain,setup_slack_ns,0.017816
dpd_chain,synth_cells,25273
dpd_chain,timed_endpoints,39136
dpd_chain,wire_length_um,164450
dpd_chain-eco1,bench_tx_latency_cycles,12
dpd_chain-eco1,bench_tx_samples_per_cycle,1
dpd_chain-eco1,cell_area_um2,4409.09
dpd_chain-eco1,core_area_um2,10176.4
dpd_chain-eco1,die_area_um2,10660.3
dpd_chain-eco1,excepted_endpoints,0
dpd_chain-eco1,exceptions,8
dpd_chain-eco1,hold_slack_ns,0.009799
dpd_chain-eco1,period_ns,0.8138
dpd_chain-eco1,power_mw,62.7115
dpd_chain-eco1,setup_slack_ns,0.017816
dpd_chain-eco1,synth_cells,25285
dpd_chain-eco1,timed_endpoints,39136
dpd_chain-eco1,wire_length_um,164993
dpd_chain-r12,bench_tx_latency_cycles,12
dpd_chain-r12,bench_tx_samples_per_cycle,1
dpd_chain-r12,cell_area_um2,4416.09
dpd_chain-r12,core_area_um2,10176.4
dpd_chain-r12,die_area_um2,10660.3
dpd_chain-r12,excepted_endpoints,0
dpd_chain-r12,exceptions,8
dpd_chain-r12,hold_slack_ns,0.008798
dpd_chain-r12,period_ns,0.8138
dpd_chain-r12,power_mw,45.2121
dpd_chain-r12,setup_slack_ns,0.017816
dpd_chain-r12,synth_cells,25149
dpd_chain-r12,timed_endpoints,39176
dpd_chain-r12,wire_length_um,165190
dpd_chain-r14,bench_tx_latency_cycles,12
dpd_chain-r14,bench_tx_samples_per_cycle,1
dpd_chain-r14,cell_area_um2,4443.78
dpd_chain-r14,core_area_um2,10176.4
dpd_chain-r14,die_area_um2,10660.3
dpd_chain-r14,excepted_endpoints,0
dpd_chain-r14,exceptions,8
dpd_chain-r14,hold_slack_ns,0.009938
dpd_chain-r14,period_ns,0.8138
dpd_chain-r14,power_mw,45.3099
dpd_chain-r14,setup_slack_ns,0.024105
dpd_chain-r14,synth_cells,25361
dpd_chain-r14,timed_endpoints,39216
dpd_chain-r14,wire_length_um,174413
dpd_chain_t3,bench_tx_latency_cycles,12
dpd_chain_t3,bench_tx_samples_per_cycle,1
dpd_chain_t3,cell_area_um2,6261.6
dpd_chain_t3,core_area_um2,13929.5
dpd_chain_t3,die_area_um2,14485.4
dpd_chain_t3,excepted_endpoints,0
dpd_chain_t3,exceptions,8
dpd_chain_t3,hold_slack_ns,0.010369
dpd_chain_t3,period_ns,0.8138
dpd_chain_t3,power_mw,60.8538
dpd_chain_t3,setup_slack_ns,0.017016
dpd_chain_t3,synth_cells,36381
dpd_chain_t3,timed_endpoints,52204
dpd_chain_t3,wire_length_um,243984
