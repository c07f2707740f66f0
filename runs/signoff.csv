name,figure,value
etdc_part,bench_cycles,12277
etdc_part,bench_fill_end_ns,2895.27
etdc_part,bench_fill_start_ns,232.05
etdc_part,bench_readout_events_per_cycle,2
etdc_part,bench_single_partition_events_per_cycle,2
etdc_part,bench_sparse_events_per_cycle,2
etdc_part,cell_area_um2,453168
etdc_part,core_area_um2,1.19408e+06
etdc_part,die_area_um2,1.22189e+06
etdc_part,excepted_endpoints,10354
etdc_part,exceptions,28
etdc_part,hold_slack_ns,0.104565
etdc_part,max_delays_ns,27
etdc_part,period_ns,7.14
etdc_part,power_mw,67.4299
etdc_part,setup_slack_ns,0.129165
etdc_part,synth_cells,16291
etdc_part,timed_endpoints,43990
etdc_part,wire_length_um,1.49292e+06
