name,figure,value
blff,bench_lane_latency_cycles,21
blff,bench_lane_latency_spread_cycles,0
blff,bench_samples_per_cycle,1
blff,bench_swap_latency_cycles,64
blff,cell_area_um2,624901
blff,core_area_um2,2.21084e+06
blff,die_area_um2,2.34538e+06
blff,excepted_endpoints,374
blff,exceptions,18
blff,hold_slack_ns,0.082824
blff,lane_latency_range_cycles,0
blff,max_delays_ns,6
blff,period_ns,7.518
blff,power_mw,32.5857
blff,setup_slack_ns,0.810507
blff,synth_cells,26712
blff,timed_endpoints,27769
blff,wire_length_um,1.91145e+06
blff-compact,bench_lane_latency_cycles,21
blff-compact,bench_lane_latency_spread_cycles,0
blff-compact,bench_samples_per_cycle,1
blff-compact,bench_swap_latency_cycles,64
blff-compact,cell_area_um2,621931
blff-compact,core_area_um2,1.64359e+06
blff-compact,die_area_um2,1.7553e+06
blff-compact,excepted_endpoints,382
blff-compact,exceptions,18
blff-compact,hold_slack_ns,0.083205
blff-compact,lane_latency_range_cycles,0
blff-compact,max_delays_ns,6
blff-compact,period_ns,7.518
blff-compact,power_mw,32.7563
blff-compact,setup_slack_ns,0.744054
blff-compact,synth_cells,26731
blff-compact,timed_endpoints,27814
blff-compact,wire_length_um,1.99612e+06
blff-eco,bench_lane_latency_cycles,21
blff-eco,bench_lane_latency_spread_cycles,0
blff-eco,bench_samples_per_cycle,1
blff-eco,bench_swap_latency_cycles,64
blff-eco,cell_area_um2,624901
blff-eco,core_area_um2,2.21084e+06
blff-eco,die_area_um2,2.34538e+06
blff-eco,excepted_endpoints,374
blff-eco,exceptions,18
blff-eco,hold_slack_ns,0.082822
blff-eco,lane_latency_range_cycles,0
blff-eco,max_delays_ns,6
blff-eco,period_ns,7.518
blff-eco,power_mw,32.5865
blff-eco,setup_slack_ns,0.810507
blff-eco,synth_cells,26731
blff-eco,timed_endpoints,27771
blff-eco,wire_length_um,1.91234e+06
blff-fast,bench_lane_latency_cycles,21
blff-fast,bench_lane_latency_spread_cycles,0
blff-fast,bench_samples_per_cycle,1
blff-fast,bench_swap_latency_cycles,64
blff-fast,cell_area_um2,627256
blff-fast,core_area_um2,1.64359e+06
blff-fast,die_area_um2,1.7553e+06
blff-fast,excepted_endpoints,374
blff-fast,exceptions,18
blff-fast,hold_slack_ns,0.094
blff-fast,lane_latency_range_cycles,0
blff-fast,max_delays_ns,6
blff-fast,period_ns,6.65
blff-fast,power_mw,36.8964
blff-fast,setup_slack_ns,0.48206
blff-fast,synth_cells,27168
blff-fast,timed_endpoints,27838
blff-fast,wire_length_um,2.01417e+06
blff-taps32,bench_lane_latency_cycles,21
blff-taps32,bench_lane_latency_spread_cycles,0
blff-taps32,bench_samples_per_cycle,1
blff-taps32,bench_swap_latency_cycles,64
blff-taps32,cell_area_um2,779566
blff-taps32,core_area_um2,2.21084e+06
blff-taps32,die_area_um2,2.34538e+06
blff-taps32,excepted_endpoints,312
blff-taps32,exceptions,18
blff-taps32,hold_slack_ns,0.092181
blff-taps32,lane_latency_range_cycles,0
blff-taps32,max_delays_ns,6
blff-taps32,period_ns,7.518
blff-taps32,power_mw,37.4708
blff-taps32,setup_slack_ns,0.543693
blff-taps32,synth_cells,35473
blff-taps32,timed_endpoints,33606
blff-taps32,wire_length_um,2.44455e+06
blff-taps32-density,bench_lane_latency_cycles,21
blff-taps32-density,bench_lane_latency_spread_cycles,0
blff-taps32-density,bench_samples_per_cycle,1
blff-taps32-density,bench_swap_latency_cycles,64
blff-taps32-density,cell_area_um2,779566
blff-taps32-density,core_area_um2,2.21084e+06
blff-taps32-density,die_area_um2,2.34538e+06
blff-taps32-density,excepted_endpoints,312
blff-taps32-density,exceptions,18
blff-taps32-density,hold_slack_ns,0.092181
blff-taps32-density,lane_latency_range_cycles,0
blff-taps32-density,max_delays_ns,6
blff-taps32-density,period_ns,7.518
blff-taps32-density,power_mw,37.4708
blff-taps32-density,setup_slack_ns,0.543693
blff-taps32-density,synth_cells,35473
blff-taps32-density,timed_endpoints,33606
blff-taps32-density,wire_length_um,2.44455e+06
