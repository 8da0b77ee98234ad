name,figure,value
slice,bench_cycles,15871
slice,bench_flip_interval_cycles,8
slice,bench_flip_latency_cycles,9
slice,bench_idle_end_ns,14072.4
slice,bench_idle_start_ns,12116.6
slice,bench_slice_latency_spread_cycles,0
slice,bench_sustained_end_ns,12102.4
slice,bench_sustained_start_ns,9247.37
slice,cell_area_um2,3357.7
slice,core_area_um2,27285.6
slice,die_area_um2,28026.1
slice,excepted_endpoints,6
slice,exceptions,5
slice,hold_slack_ns,0.002966
slice,period_ns,0.889
slice,power_mw,36.8672
slice,setup_slack_ns,0.109134
slice,synth_cells,16146
slice,timed_endpoints,23324
slice,wire_length_um,230024
slice_1250mhz,bench_cycles,15871
slice_1250mhz,bench_flip_interval_cycles,8
slice_1250mhz,bench_flip_latency_cycles,9
slice_1250mhz,bench_idle_end_ns,14072.4
slice_1250mhz,bench_idle_start_ns,12116.6
slice_1250mhz,bench_slice_latency_spread_cycles,0
slice_1250mhz,bench_sustained_end_ns,12102.4
slice_1250mhz,bench_sustained_start_ns,9247.37
slice_1250mhz,cell_area_um2,3357.7
slice_1250mhz,core_area_um2,27285.6
slice_1250mhz,die_area_um2,28026.1
slice_1250mhz,excepted_endpoints,6
slice_1250mhz,exceptions,5
slice_1250mhz,hold_slack_ns,0.002966
slice_1250mhz,period_ns,0.8
slice_1250mhz,power_mw,40.8922
slice_1250mhz,setup_slack_ns,0.020134
slice_1250mhz,synth_cells,16146
slice_1250mhz,timed_endpoints,23324
slice_1250mhz,wire_length_um,230024
streamer,bench_cycles,15871
streamer,bench_flip_interval_cycles,8
streamer,bench_flip_latency_cycles,9
streamer,bench_idle_end_ns,14072.4
streamer,bench_idle_start_ns,12116.6
streamer,bench_slice_latency_spread_cycles,0
streamer,bench_sustained_end_ns,12102.4
streamer,bench_sustained_start_ns,9247.37
streamer,cell_area_um2,1243.7
streamer,core_area_um2,147045
streamer,die_area_um2,148885
streamer,excepted_endpoints,205
streamer,exceptions,12
streamer,hold_slack_ns,0.0159
streamer,max_delays_ns,0.889
streamer,period_ns,0.889
streamer,power_mw,162.628
streamer,setup_slack_ns,0.104893
streamer,synth_cells,4375
streamer,timed_endpoints,11809
streamer,wire_length_um,194967
streamer_1250mhz,bench_cycles,15871
streamer_1250mhz,bench_flip_interval_cycles,8
streamer_1250mhz,bench_flip_latency_cycles,9
streamer_1250mhz,bench_idle_end_ns,14072.4
streamer_1250mhz,bench_idle_start_ns,12116.6
streamer_1250mhz,bench_slice_latency_spread_cycles,0
streamer_1250mhz,bench_sustained_end_ns,12102.4
streamer_1250mhz,bench_sustained_start_ns,9247.37
streamer_1250mhz,cell_area_um2,1243.7
streamer_1250mhz,core_area_um2,147045
streamer_1250mhz,die_area_um2,148885
streamer_1250mhz,excepted_endpoints,205
streamer_1250mhz,exceptions,12
streamer_1250mhz,hold_slack_ns,0.0159
streamer_1250mhz,max_delays_ns,0.8
streamer_1250mhz,period_ns,0.8
streamer_1250mhz,power_mw,180.382
streamer_1250mhz,setup_slack_ns,0.015893
streamer_1250mhz,synth_cells,4375
streamer_1250mhz,timed_endpoints,11809
streamer_1250mhz,wire_length_um,194967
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
