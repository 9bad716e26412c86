name,figure,value
meq_corr,bench_pilot_latency_cycles,14
meq_corr,bench_stream_cycles,3818
meq_corr,bench_stream_end_ns,12051.2
meq_corr,bench_stream_start_ns,9340.42
meq_corr,bench_stream_valid_beats,3818
meq_corr,bench_symbols_per_cycle,4
meq_corr,bench_training_latency_cycles,562
meq_corr,cell_area_um2,6413.57
meq_corr,core_area_um2,14085.3
meq_corr,die_area_um2,14609.6
meq_corr,excepted_endpoints,0
meq_corr,exceptions,2
meq_corr,hold_slack_ns,0.008942
meq_corr,period_ns,0.709
meq_corr,power_mw,33.4652
meq_corr,setup_slack_ns,0.017166
meq_corr,synth_cells,39868
meq_corr,timed_endpoints,21248
meq_corr,wire_length_um,274797
meq_corr_1500,bench_pilot_latency_cycles,14
meq_corr_1500,bench_stream_cycles,3818
meq_corr_1500,bench_stream_end_ns,11879.1
meq_corr_1500,bench_stream_start_ns,9336.33
meq_corr_1500,bench_stream_valid_beats,3818
meq_corr_1500,bench_symbols_per_cycle,4
meq_corr_1500,bench_training_latency_cycles,562
meq_corr_1500,cell_area_um2,6158.56
meq_corr_1500,core_area_um2,14085.3
meq_corr_1500,die_area_um2,14609.6
meq_corr_1500,excepted_endpoints,0
meq_corr_1500,exceptions,2
meq_corr_1500,hold_slack_ns,0.01336
meq_corr_1500,period_ns,0.666
meq_corr_1500,power_mw,35.3851
meq_corr_1500,setup_slack_ns,0.013172
meq_corr_1500,synth_cells,37045
meq_corr_1500,timed_endpoints,21248
meq_corr_1500,wire_length_um,267316
meq_lane,bench_pilot_latency_cycles,14
meq_lane,bench_stream_cycles,3818
meq_lane,bench_stream_end_ns,12051.2
meq_lane,bench_stream_start_ns,9340.42
meq_lane,bench_stream_valid_beats,3818
meq_lane,bench_symbols_per_cycle,4
meq_lane,bench_training_latency_cycles,562
meq_lane,cell_area_um2,6063.87
meq_lane,core_area_um2,9629.36
meq_lane,die_area_um2,10084.8
meq_lane,excepted_endpoints,0
meq_lane,exceptions,2
meq_lane,hold_slack_ns,0.011052
meq_lane,period_ns,0.709
meq_lane,power_mw,25.7916
meq_lane,setup_slack_ns,0.009247
meq_lane,synth_cells,39143
meq_lane,timed_endpoints,13872
meq_lane,wire_length_um,232960
meq_lane_1500,bench_pilot_latency_cycles,14
meq_lane_1500,bench_stream_cycles,3818
meq_lane_1500,bench_stream_end_ns,11879.1
meq_lane_1500,bench_stream_start_ns,9336.33
meq_lane_1500,bench_stream_valid_beats,3818
meq_lane_1500,bench_symbols_per_cycle,4
meq_lane_1500,bench_training_latency_cycles,562
meq_lane_1500,cell_area_um2,5862.28
meq_lane_1500,core_area_um2,9629.36
meq_lane_1500,die_area_um2,10084.8
meq_lane_1500,excepted_endpoints,0
meq_lane_1500,exceptions,2
meq_lane_1500,hold_slack_ns,0.009007
meq_lane_1500,period_ns,0.666
meq_lane_1500,power_mw,25.6361
meq_lane_1500,setup_slack_ns,0.008741
meq_lane_1500,synth_cells,39241
meq_lane_1500,timed_endpoints,13872
meq_lane_1500,wire_length_um,223992
meq_slice,bench_pilot_latency_cycles,14
meq_slice,bench_stream_cycles,3818
meq_slice,bench_stream_end_ns,12051.2
meq_slice,bench_stream_start_ns,9340.42
meq_slice,bench_stream_valid_beats,3818
meq_slice,bench_symbols_per_cycle,4
meq_slice,bench_training_latency_cycles,562
meq_slice,cell_area_um2,2308.07
meq_slice,core_area_um2,70963
meq_slice,die_area_um2,72243.2
meq_slice,excepted_endpoints,324
meq_slice,exceptions,8
meq_slice,hold_slack_ns,0.01787
meq_slice,max_delays_ns,0.709
meq_slice,period_ns,0.709
meq_slice,power_mw,158.625
meq_slice,setup_slack_ns,0.019184
meq_slice,synth_cells,4310
meq_slice,timed_endpoints,10874
meq_slice,wire_length_um,283614
meq_slice_1500,bench_pilot_latency_cycles,14
meq_slice_1500,bench_stream_cycles,3818
meq_slice_1500,bench_stream_end_ns,11879.1
meq_slice_1500,bench_stream_start_ns,9336.33
meq_slice_1500,bench_stream_valid_beats,3818
meq_slice_1500,bench_symbols_per_cycle,4
meq_slice_1500,bench_training_latency_cycles,562
meq_slice_1500,cell_area_um2,2198.27
meq_slice_1500,core_area_um2,70963
meq_slice_1500,die_area_um2,72243.2
meq_slice_1500,excepted_endpoints,324
meq_slice_1500,exceptions,8
meq_slice_1500,hold_slack_ns,0.016965
meq_slice_1500,max_delays_ns,0.666
meq_slice_1500,period_ns,0.666
meq_slice_1500,power_mw,159.523
meq_slice_1500,setup_slack_ns,0.016489
meq_slice_1500,synth_cells,4260
meq_slice_1500,timed_endpoints,10874
meq_slice_1500,wire_length_um,284241
meq_slice_eco1,bench_pilot_latency_cycles,14
meq_slice_eco1,bench_stream_cycles,3818
meq_slice_eco1,bench_stream_end_ns,12051.2
meq_slice_eco1,bench_stream_start_ns,9340.42
meq_slice_eco1,bench_stream_valid_beats,3818
meq_slice_eco1,bench_symbols_per_cycle,4
meq_slice_eco1,bench_training_latency_cycles,562
meq_slice_eco1,cell_area_um2,2308.07
meq_slice_eco1,core_area_um2,70963
meq_slice_eco1,die_area_um2,72243.2
meq_slice_eco1,excepted_endpoints,324
meq_slice_eco1,exceptions,8
meq_slice_eco1,hold_slack_ns,0.01787
meq_slice_eco1,max_delays_ns,0.709
meq_slice_eco1,period_ns,0.709
meq_slice_eco1,power_mw,158.655
meq_slice_eco1,setup_slack_ns,0.01291
meq_slice_eco1,synth_cells,4293
meq_slice_eco1,timed_endpoints,10898
meq_slice_eco1,wire_length_um,285811
meq_slice_revb,bench_pilot_latency_cycles,14
meq_slice_revb,bench_stream_cycles,3818
meq_slice_revb,bench_stream_end_ns,12051.2
meq_slice_revb,bench_stream_start_ns,9340.42
meq_slice_revb,bench_stream_valid_beats,3818
meq_slice_revb,bench_symbols_per_cycle,4
meq_slice_revb,bench_training_latency_cycles,562
meq_slice_revb,cell_area_um2,2308.03
meq_slice_revb,core_area_um2,70963
meq_slice_revb,die_area_um2,72243.2
meq_slice_revb,excepted_endpoints,324
meq_slice_revb,exceptions,8
meq_slice_revb,hold_slack_ns,0.01787
meq_slice_revb,max_delays_ns,0.709
meq_slice_revb,period_ns,0.709
meq_slice_revb,power_mw,158.753
meq_slice_revb,setup_slack_ns,0.026264
meq_slice_revb,synth_cells,4310
meq_slice_revb,timed_endpoints,10874
meq_slice_revb,wire_length_um,288567
meq_slice_revb_eco1,bench_pilot_latency_cycles,14
meq_slice_revb_eco1,bench_stream_cycles,3818
meq_slice_revb_eco1,bench_stream_end_ns,12051.2
meq_slice_revb_eco1,bench_stream_start_ns,9340.42
meq_slice_revb_eco1,bench_stream_valid_beats,3818
meq_slice_revb_eco1,bench_symbols_per_cycle,4
meq_slice_revb_eco1,bench_training_latency_cycles,562
meq_slice_revb_eco1,cell_area_um2,2308.03
meq_slice_revb_eco1,core_area_um2,70963
meq_slice_revb_eco1,die_area_um2,72243.2
meq_slice_revb_eco1,excepted_endpoints,324
meq_slice_revb_eco1,exceptions,8
meq_slice_revb_eco1,hold_slack_ns,0.01787
meq_slice_revb_eco1,max_delays_ns,0.709
meq_slice_revb_eco1,period_ns,0.709
meq_slice_revb_eco1,power_mw,158.784
meq_slice_revb_eco1,setup_slack_ns,0.012869
meq_slice_revb_eco1,synth_cells,4293
meq_slice_revb_eco1,timed_endpoints,10898
meq_slice_revb_eco1,wire_length_um,290763
