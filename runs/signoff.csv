name,figure,value
granite_eme,bench_cycles,9593
granite_eme,bench_dropped_in_flight_checked,0
granite_eme,bench_dropped_power_up_checked,0
granite_eme,bench_dropped_unconfigured_checked,0
granite_eme,bench_enable_flip_checked,0
granite_eme,bench_first_sample_checked,0
granite_eme,bench_latency_checked,6144
granite_eme,bench_latency_max_cycles,11
granite_eme,bench_latency_min_cycles,11
granite_eme,bench_no_call_checked,776
granite_eme,bench_repeat8_checked,254
granite_eme,bench_repeat8_spacing_max_cycles,8
granite_eme,bench_repeat8_spacing_min_cycles,8
granite_eme,bench_stalls,0
granite_eme,bench_stream_end_ns,94950
granite_eme,bench_stream_start_ns,33410
granite_eme,bench_switch_edge_checked,0
granite_eme,bench_throughput_msps,100
granite_eme,cell_area_um2,1.83836e+06
granite_eme,core_area_um2,7.89661e+06
granite_eme,die_area_um2,8.00186e+06
granite_eme,excepted_endpoints,5420
granite_eme,exceptions,9
granite_eme,hold_slack_ns,0.094819
granite_eme,max_delays_ns,10
granite_eme,period_ns,10
granite_eme,power_mw,166.198
granite_eme,setup_slack_ns,0.8739
granite_eme,synth_cells,104737
granite_eme,timed_endpoints,55207
granite_eme,wire_length_um,6.19594e+06
granite_eme_eco,bench_cycles,9593
granite_eme_eco,bench_dropped_in_flight_checked,0
granite_eme_eco,bench_dropped_power_up_checked,0
granite_eme_eco,bench_dropped_unconfigured_checked,0
granite_eme_eco,bench_enable_flip_checked,0
granite_eme_eco,bench_first_sample_checked,0
granite_eme_eco,bench_latency_checked,6144
granite_eme_eco,bench_latency_max_cycles,11
granite_eme_eco,bench_latency_min_cycles,11
granite_eme_eco,bench_no_call_checked,776
granite_eme_eco,bench_repeat8_checked,254
granite_eme_eco,bench_repeat8_spacing_max_cycles,8
granite_eme_eco,bench_repeat8_spacing_min_cycles,8
granite_eme_eco,bench_stalls,0
granite_eme_eco,bench_stream_end_ns,94950
granite_eme_eco,bench_stream_start_ns,33410
granite_eme_eco,bench_switch_edge_checked,0
granite_eme_eco,bench_throughput_msps,100
granite_eme_eco,cell_area_um2,1.83836e+06
granite_eme_eco,core_area_um2,7.89661e+06
granite_eme_eco,die_area_um2,8.00186e+06
granite_eme_eco,excepted_endpoints,5420
granite_eme_eco,exceptions,9
granite_eme_eco,hold_slack_ns,0.094819
granite_eme_eco,max_delays_ns,10
granite_eme_eco,period_ns,10
granite_eme_eco,power_mw,166.2
granite_eme_eco,setup_slack_ns,0.873424
granite_eme_eco,synth_cells,104312
granite_eme_eco,timed_endpoints,55207
granite_eme_eco,wire_length_um,6.19619e+06
