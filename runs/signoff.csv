name,figure,value
hpcd_slice,bench_cycles,6140
hpcd_slice,bench_frame_interval_cycles,128
hpcd_slice,bench_hold_cycles_max,2
hpcd_slice,bench_passes_used_max,2
hpcd_slice,bench_traffic_end_ns,5161
hpcd_slice,bench_traffic_start_ns,88
hpcd_slice,bench_word_latency_cycles,270
hpcd_slice,cell_area_um2,4451.77
hpcd_slice,core_area_um2,9328.87
hpcd_slice,die_area_um2,9779.1
hpcd_slice,excepted_endpoints,5740
hpcd_slice,exceptions,4
hpcd_slice,hold_slack_ns,0.011549
hpcd_slice,max_delays_ns,0.941
hpcd_slice,period_ns,0.941
hpcd_slice,power_mw,27.9149
hpcd_slice,setup_slack_ns,0.056005
hpcd_slice,synth_cells,27819
hpcd_slice,timed_endpoints,16302
hpcd_slice,wire_length_um,217933
hpcd_top,bench_cycles,6140
hpcd_top,bench_frame_interval_cycles,128
hpcd_top,bench_hold_cycles_max,2
hpcd_top,bench_passes_used_max,2
hpcd_top,bench_traffic_end_ns,5161
hpcd_top,bench_traffic_start_ns,88
hpcd_top,bench_word_latency_cycles,270
hpcd_top,cell_area_um2,3111.55
hpcd_top,core_area_um2,60280.3
hpcd_top,die_area_um2,61411.1
hpcd_top,excepted_endpoints,288
hpcd_top,exceptions,11
hpcd_top,hold_slack_ns,0.012249
hpcd_top,max_delays_ns,4.941
hpcd_top,period_ns,0.941
hpcd_top,power_mw,132.544
hpcd_top,setup_slack_ns,0.032118
hpcd_top,synth_cells,9684
hpcd_top,timed_endpoints,20096
hpcd_top,wire_length_um,246918
hpcd_xbar,bench_cycles,6140
hpcd_xbar,bench_frame_interval_cycles,128
hpcd_xbar,bench_hold_cycles_max,2
hpcd_xbar,bench_passes_used_max,2
hpcd_xbar,bench_traffic_end_ns,5161
hpcd_xbar,bench_traffic_start_ns,88
hpcd_xbar,bench_word_latency_cycles,270
hpcd_xbar,cell_area_um2,2325.06
hpcd_xbar,core_area_um2,4266.76
hpcd_xbar,die_area_um2,4652.84
hpcd_xbar,excepted_endpoints,0
hpcd_xbar,exceptions,2
hpcd_xbar,hold_slack_ns,0.008791
hpcd_xbar,period_ns,0.941
hpcd_xbar,power_mw,3.01332
hpcd_xbar,setup_slack_ns,0.035864
hpcd_xbar,synth_cells,12425
hpcd_xbar,timed_endpoints,14208
hpcd_xbar,wire_length_um,73093.1
