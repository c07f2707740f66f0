name,figure,value
etdc_part,bench_cycles,12277
etdc_part,bench_fill_end_ns,2895.27
etdc_part,bench_fill_start_ns,232.05
etdc_part,bench_readout_events_per_cycle,2
etdc_part,bench_single_partition_events_per_cycle,2
etdc_part,bench_sparse_events_per_cycle,2
etdc_part,cell_area_um2,458486
etdc_part,core_area_um2,1.19408e+06
etdc_part,die_area_um2,1.22189e+06
etdc_part,excepted_endpoints,10438
etdc_part,exceptions,28
etdc_part,hold_slack_ns,0.099263
etdc_part,max_delays_ns,27
etdc_part,period_ns,7.14
etdc_part,power_mw,67.5431
etdc_part,setup_slack_ns,0.524268
etdc_part,synth_cells,16371
etdc_part,timed_endpoints,44242
etdc_part,wire_length_um,1.51881e+06
etdc_top,bench_cycles,12277
etdc_top,bench_fill_end_ns,2895.27
etdc_top,bench_fill_start_ns,232.05
etdc_top,bench_readout_events_per_cycle,2
etdc_top,bench_single_partition_events_per_cycle,2
etdc_top,bench_sparse_events_per_cycle,2
etdc_top,cell_area_um2,946805
etdc_top,core_area_um2,7.55407e+06
etdc_top,die_area_um2,7.95935e+06
etdc_top,excepted_endpoints,8110
etdc_top,exceptions,52
etdc_top,hold_slack_ns,0.081334
etdc_top,max_delays_ns,57
etdc_top,period_ns,7.14
etdc_top,power_mw,358.827
etdc_top,setup_slack_ns,0.251908
etdc_top,synth_cells,25709
etdc_top,timed_endpoints,83581
etdc_top,wire_length_um,3.131e+06
etdc_top-eco1,bench_cycles,12277
etdc_top-eco1,bench_fill_end_ns,2895.27
etdc_top-eco1,bench_fill_start_ns,232.05
etdc_top-eco1,bench_readout_events_per_cycle,2
etdc_top-eco1,bench_single_partition_events_per_cycle,2
etdc_top-eco1,bench_sparse_events_per_cycle,2
etdc_top-eco1,cell_area_um2,925404
etdc_top-eco1,core_area_um2,7.55407e+06
etdc_top-eco1,die_area_um2,7.95935e+06
etdc_top-eco1,excepted_endpoints,8346
etdc_top-eco1,exceptions,55
etdc_top-eco1,hold_slack_ns,0.063101
etdc_top-eco1,max_delays_ns,57
etdc_top-eco1,multicycles,3
etdc_top-eco1,period_ns,7.14
etdc_top-eco1,power_mw,358.362
etdc_top-eco1,setup_slack_ns,0.332077
etdc_top-eco1,synth_cells,25139
etdc_top-eco1,timed_endpoints,82911
etdc_top-eco1,wire_length_um,3.04312e+06
