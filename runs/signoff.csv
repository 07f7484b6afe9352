name,figure,value
ldpc_core,bench_info_mbps,846.3
ldpc_core,bench_iteration_cycles,623
ldpc_core,cell_area_um2,6588.63
ldpc_core,core_area_um2,23008.6
ldpc_core,die_area_um2,23337.4
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,2
ldpc_core,hold_slack_ns,0.011642
ldpc_core,period_ns,1
ldpc_core,power_mw,61.5259
ldpc_core,setup_slack_ns,0.060143
ldpc_core,synth_cells,32241
ldpc_core,timed_endpoints,35710
ldpc_core,wire_length_um,386756
ldpc_core_b0,bench_info_mbps,846.3
ldpc_core_b0,bench_iteration_cycles,623
ldpc_core_b0,cell_area_um2,6588.63
ldpc_core_b0,core_area_um2,23008.6
ldpc_core_b0,die_area_um2,23337.4
ldpc_core_b0,excepted_endpoints,0
ldpc_core_b0,exceptions,2
ldpc_core_b0,hold_slack_ns,0.011642
ldpc_core_b0,period_ns,1
ldpc_core_b0,power_mw,61.5287
ldpc_core_b0,setup_slack_ns,0.024921
ldpc_core_b0,synth_cells,32230
ldpc_core_b0,timed_endpoints,35718
ldpc_core_b0,wire_length_um,387180
ldpc_top,bench_info_mbps,846.3
ldpc_top,bench_iteration_cycles,623
ldpc_top,cell_area_um2,2814.57
ldpc_top,core_area_um2,128748
ldpc_top,die_area_um2,129531
ldpc_top,excepted_endpoints,608
ldpc_top,exceptions,10
ldpc_top,hold_slack_ns,0.018592
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,291.669
ldpc_top,setup_slack_ns,0.052203
ldpc_top,synth_cells,9490
ldpc_top,timed_endpoints,17085
ldpc_top,wire_length_um,479645
ldpc_top_b0,bench_info_mbps,846.3
ldpc_top_b0,bench_iteration_cycles,623
ldpc_top_b0,cell_area_um2,2814.57
ldpc_top_b0,core_area_um2,128748
ldpc_top_b0,die_area_um2,129531
ldpc_top_b0,excepted_endpoints,624
ldpc_top_b0,exceptions,10
ldpc_top_b0,hold_slack_ns,0.018514
ldpc_top_b0,max_delays_ns,1
ldpc_top_b0,period_ns,1
ldpc_top_b0,power_mw,291.689
ldpc_top_b0,setup_slack_ns,0.012656
ldpc_top_b0,synth_cells,9526
ldpc_top_b0,timed_endpoints,17093
ldpc_top_b0,wire_length_um,482323
