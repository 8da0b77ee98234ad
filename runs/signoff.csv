name,figure,value
slice,bench_cycles,15871
slice,bench_flip_interval_cycles,8
slice,bench_flip_latency_cycles,9
slice,bench_idle_end_ns,14072.4
slice,bench_idle_start_ns,12116.6
slice,bench_slice_latency_spread_cycles,0
slice,bench_sustained_end_ns,12102.4
slice,bench_sustained_start_ns,9247.37
slice,cell_area_um2,3377.52
slice,core_area_um2,27285.6
slice,die_area_um2,28026.1
slice,excepted_endpoints,6
slice,exceptions,5
slice,hold_slack_ns,0.009436
slice,period_ns,0.889
slice,power_mw,36.9001
slice,setup_slack_ns,0.12178
slice,synth_cells,16146
slice,timed_endpoints,23332
slice,wire_length_um,231061
slice_1250mhz,bench_cycles,15871
slice_1250mhz,bench_flip_interval_cycles,8
slice_1250mhz,bench_flip_latency_cycles,9
slice_1250mhz,bench_idle_end_ns,14072.4
slice_1250mhz,bench_idle_start_ns,12116.6
slice_1250mhz,bench_slice_latency_spread_cycles,0
slice_1250mhz,bench_sustained_end_ns,12102.4
slice_1250mhz,bench_sustained_start_ns,9247.37
slice_1250mhz,cell_area_um2,3377.52
slice_1250mhz,core_area_um2,27285.6
slice_1250mhz,die_area_um2,28026.1
slice_1250mhz,excepted_endpoints,6
slice_1250mhz,exceptions,5
slice_1250mhz,hold_slack_ns,0.009436
slice_1250mhz,period_ns,0.8
slice_1250mhz,power_mw,40.9286
slice_1250mhz,setup_slack_ns,0.03278
slice_1250mhz,synth_cells,16146
slice_1250mhz,timed_endpoints,23332
slice_1250mhz,wire_length_um,231061
streamer,bench_cycles,15871
streamer,bench_flip_interval_cycles,8
streamer,bench_flip_latency_cycles,9
streamer,bench_idle_end_ns,14072.4
streamer,bench_idle_start_ns,12116.6
streamer,bench_slice_latency_spread_cycles,0
streamer,bench_sustained_end_ns,12102.4
streamer,bench_sustained_start_ns,9247.37
streamer,cell_area_um2,1283
streamer,core_area_um2,147045
streamer,die_area_um2,148885
streamer,excepted_endpoints,205
streamer,exceptions,12
streamer,hold_slack_ns,0.013435
streamer,max_delays_ns,0.889
streamer,period_ns,0.889
streamer,power_mw,163.239
streamer,setup_slack_ns,0.108979
streamer,synth_cells,4375
streamer,timed_endpoints,11885
streamer,wire_length_um,203869
streamer_1250mhz,bench_cycles,15871
streamer_1250mhz,bench_flip_interval_cycles,8
streamer_1250mhz,bench_flip_latency_cycles,9
streamer_1250mhz,bench_idle_end_ns,14072.4
streamer_1250mhz,bench_idle_start_ns,12116.6
streamer_1250mhz,bench_slice_latency_spread_cycles,0
streamer_1250mhz,bench_sustained_end_ns,12102.4
streamer_1250mhz,bench_sustained_start_ns,9247.37
streamer_1250mhz,cell_area_um2,1283
streamer_1250mhz,core_area_um2,147045
streamer_1250mhz,die_area_um2,148885
streamer_1250mhz,excepted_endpoints,205
streamer_1250mhz,exceptions,12
streamer_1250mhz,hold_slack_ns,0.013435
streamer_1250mhz,max_delays_ns,0.8
streamer_1250mhz,period_ns,0.8
streamer_1250mhz,power_mw,181.059
streamer_1250mhz,setup_slack_ns,0.019979
streamer_1250mhz,synth_cells,4375
streamer_1250mhz,timed_endpoints,11885
streamer_1250mhz,wire_length_um,203869
streamer_eco,bench_cycles,15871
streamer_eco,bench_flip_interval_cycles,8
streamer_eco,bench_flip_latency_cycles,9
streamer_eco,bench_idle_end_ns,14072.4
streamer_eco,bench_idle_start_ns,12116.6
streamer_eco,bench_slice_latency_spread_cycles,0
streamer_eco,bench_sustained_end_ns,12102.4
streamer_eco,bench_sustained_start_ns,9247.37
streamer_eco,cell_area_um2,1283
streamer_eco,core_area_um2,147045
streamer_eco,die_area_um2,148885
streamer_eco,excepted_endpoints,209
streamer_eco,exceptions,12
streamer_eco,hold_slack_ns,0.013447
streamer_eco,max_delays_ns,0.889
streamer_eco,period_ns,0.889
streamer_eco,power_mw,163.24
streamer_eco,setup_slack_ns,0.108484
streamer_eco,synth_cells,4400
streamer_eco,timed_endpoints,11899
streamer_eco,wire_length_um,205410
streamer_eco_1250mhz,bench_cycles,15871
streamer_eco_1250mhz,bench_flip_interval_cycles,8
streamer_eco_1250mhz,bench_flip_latency_cycles,9
streamer_eco_1250mhz,bench_idle_end_ns,14072.4
streamer_eco_1250mhz,bench_idle_start_ns,12116.6
streamer_eco_1250mhz,bench_slice_latency_spread_cycles,0
streamer_eco_1250mhz,bench_sustained_end_ns,12102.4
streamer_eco_1250mhz,bench_sustained_start_ns,9247.37
streamer_eco_1250mhz,cell_area_um2,1283
streamer_eco_1250mhz,core_area_um2,147045
streamer_eco_1250mhz,die_area_um2,148885
streamer_eco_1250mhz,excepted_endpoints,209
streamer_eco_1250mhz,exceptions,12
streamer_eco_1250mhz,hold_slack_ns,0.013447
streamer_eco_1250mhz,max_delays_ns,0.8
streamer_eco_1250mhz,period_ns,0.8
streamer_eco_1250mhz,power_mw,181.06
streamer_eco_1250mhz,setup_slack_ns,0.019485
streamer_eco_1250mhz,synth_cells,4400
streamer_eco_1250mhz,timed_endpoints,11899
streamer_eco_1250mhz,wire_length_um,205410
