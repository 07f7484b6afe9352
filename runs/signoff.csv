name,figure,value
ldpc_core,bench_info_mbps,926.9
ldpc_core,bench_iteration_cycles,623
ldpc_core,cell_area_um2,6674.52
ldpc_core,core_area_um2,23008.6
ldpc_core,die_area_um2,23337.4
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,2
ldpc_core,hold_slack_ns,0.01045
ldpc_core,period_ns,1
ldpc_core,power_mw,60.4246
ldpc_core,setup_slack_ns,0.037834
ldpc_core,synth_cells,32931
ldpc_core,timed_endpoints,35854
ldpc_core,wire_length_um,387077
ldpc_core_b0,bench_info_mbps,926.9
ldpc_core_b0,bench_iteration_cycles,623
ldpc_core_b0,cell_area_um2,6674.52
ldpc_core_b0,core_area_um2,23008.6
ldpc_core_b0,die_area_um2,23337.4
ldpc_core_b0,excepted_endpoints,0
ldpc_core_b0,exceptions,2
ldpc_core_b0,hold_slack_ns,0.010418
ldpc_core_b0,period_ns,1
ldpc_core_b0,power_mw,60.4292
ldpc_core_b0,setup_slack_ns,0.037834
ldpc_core_b0,synth_cells,32414
ldpc_core_b0,timed_endpoints,35862
ldpc_core_b0,wire_length_um,387545
ldpc_top,bench_info_mbps,926.9
ldpc_top,bench_iteration_cycles,623
ldpc_top,cell_area_um2,2956.62
ldpc_top,core_area_um2,128748
ldpc_top,die_area_um2,129531
ldpc_top,excepted_endpoints,608
ldpc_top,exceptions,10
ldpc_top,hold_slack_ns,0.019627
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,287.577
ldpc_top,setup_slack_ns,0.058813
ldpc_top,synth_cells,9490
ldpc_top,timed_endpoints,17085
ldpc_top,wire_length_um,470528
ldpc_top_b0,bench_info_mbps,926.9
ldpc_top_b0,bench_iteration_cycles,623
ldpc_top_b0,cell_area_um2,2956.62
ldpc_top_b0,core_area_um2,128748
ldpc_top_b0,die_area_um2,129531
ldpc_top_b0,excepted_endpoints,624
ldpc_top_b0,exceptions,10
ldpc_top_b0,hold_slack_ns,0.004921
ldpc_top_b0,max_delays_ns,1
ldpc_top_b0,period_ns,1
ldpc_top_b0,power_mw,287.598
ldpc_top_b0,setup_slack_ns,0.031817
ldpc_top_b0,synth_cells,9526
ldpc_top_b0,timed_endpoints,17093
ldpc_top_b0,wire_length_um,472371
