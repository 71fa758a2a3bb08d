name,figure,value
hpcd_slice,bench_cycles,6153
hpcd_slice,bench_frame_interval_cycles,128
hpcd_slice,bench_hold_cycles_max,2
hpcd_slice,bench_passes_used_max,2
hpcd_slice,bench_traffic_end_ns,4771
hpcd_slice,bench_traffic_start_ns,80
hpcd_slice,bench_word_latency_cycles,270
hpcd_slice,cell_area_um2,4469.09
hpcd_slice,core_area_um2,9328.87
hpcd_slice,die_area_um2,9779.1
hpcd_slice,excepted_endpoints,5740
hpcd_slice,exceptions,4
hpcd_slice,hold_slack_ns,0.012115
hpcd_slice,max_delays_ns,0.8696
hpcd_slice,period_ns,0.8696
hpcd_slice,power_mw,29.0908
hpcd_slice,setup_slack_ns,0.028161
hpcd_slice,synth_cells,27698
hpcd_slice,timed_endpoints,16302
hpcd_slice,wire_length_um,204876
hpcd_top,bench_cycles,6153
hpcd_top,bench_frame_interval_cycles,128
hpcd_top,bench_hold_cycles_max,2
hpcd_top,bench_passes_used_max,2
hpcd_top,bench_traffic_end_ns,4771
hpcd_top,bench_traffic_start_ns,80
hpcd_top,bench_word_latency_cycles,270
hpcd_top,cell_area_um2,3108.65
hpcd_top,core_area_um2,60280.3
hpcd_top,die_area_um2,61411.1
hpcd_top,excepted_endpoints,313
hpcd_top,exceptions,12
hpcd_top,hold_slack_ns,0.018945
hpcd_top,max_delays_ns,4.8696
hpcd_top,period_ns,0.8696
hpcd_top,power_mw,138.259
hpcd_top,setup_slack_ns,0.083436
hpcd_top,synth_cells,10449
hpcd_top,timed_endpoints,20171
hpcd_top,wire_length_um,247769
hpcd_xbar,bench_cycles,6153
hpcd_xbar,bench_frame_interval_cycles,128
hpcd_xbar,bench_hold_cycles_max,2
hpcd_xbar,bench_passes_used_max,2
hpcd_xbar,bench_traffic_end_ns,4771
hpcd_xbar,bench_traffic_start_ns,80
hpcd_xbar,bench_word_latency_cycles,270
hpcd_xbar,cell_area_um2,2350.72
hpcd_xbar,core_area_um2,4266.76
hpcd_xbar,die_area_um2,4652.84
hpcd_xbar,excepted_endpoints,0
hpcd_xbar,exceptions,2
hpcd_xbar,hold_slack_ns,0.010666
hpcd_xbar,period_ns,0.8696
hpcd_xbar,power_mw,3.21978
hpcd_xbar,setup_slack_ns,0.040519
hpcd_xbar,synth_cells,12689
hpcd_xbar,timed_endpoints,14208
hpcd_xbar,wire_length_um,73452.6
