name,figure,value
slice,bench_cycles,15871
slice,bench_flip_interval_cycles,8
slice,bench_flip_latency_cycles,9
slice,bench_idle_end_ns,14072.4
slice,bench_idle_start_ns,12116.6
slice,bench_slice_latency_spread_cycles,0
slice,bench_sustained_end_ns,12102.4
slice,bench_sustained_start_ns,9247.37
slice,cell_area_um2,3356.01
slice,core_area_um2,27285.6
slice,die_area_um2,28026.1
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.015891
slice,period_ns,0.889
slice,power_mw,36.8602
slice,setup_slack_ns,0.038544
slice,synth_cells,16058
slice,timed_endpoints,23330
slice,wire_length_um,227274
streamer,bench_cycles,15871
streamer,bench_flip_interval_cycles,8
streamer,bench_flip_latency_cycles,9
streamer,bench_idle_end_ns,14072.4
streamer,bench_idle_start_ns,12116.6
streamer,bench_slice_latency_spread_cycles,0
streamer,bench_sustained_end_ns,12102.4
streamer,bench_sustained_start_ns,9247.37
streamer,cell_area_um2,1213.73
streamer,core_area_um2,147045
streamer,die_area_um2,148885
streamer,excepted_endpoints,177
streamer,exceptions,11
streamer,hold_slack_ns,0.001236
streamer,max_delays_ns,0.889
streamer,period_ns,0.889
streamer,power_mw,162.54
streamer,setup_slack_ns,0.01752
streamer,synth_cells,4390
streamer,timed_endpoints,11837
streamer,wire_length_um,177663
streamer_eco,bench_cycles,15871
streamer_eco,bench_flip_interval_cycles,8
streamer_eco,bench_flip_latency_cycles,9
streamer_eco,bench_idle_end_ns,14072.4
streamer_eco,bench_idle_start_ns,12116.6
streamer_eco,bench_slice_latency_spread_cycles,0
streamer_eco,bench_sustained_end_ns,12102.4
streamer_eco,bench_sustained_start_ns,9247.37
streamer_eco,cell_area_um2,1574.01
streamer_eco,core_area_um2,147045
streamer_eco,die_area_um2,148885
streamer_eco,excepted_endpoints,177
streamer_eco,exceptions,11
streamer_eco,hold_slack_ns,0.017864
streamer_eco,max_delays_ns,0.889
streamer_eco,period_ns,0.889
streamer_eco,power_mw,163.217
streamer_eco,setup_slack_ns,0.033822
streamer_eco,synth_cells,4390
streamer_eco,timed_endpoints,11837
streamer_eco,wire_length_um,187986
