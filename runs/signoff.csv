name,figure,value
granite_eme,bench_cycles,40016
granite_eme,bench_dropped_in_flight_checked,0
granite_eme,bench_dropped_power_up_checked,108
granite_eme,bench_dropped_unconfigured_checked,0
granite_eme,bench_enable_flip_checked,0
granite_eme,bench_first_sample_checked,1
granite_eme,bench_latency_checked,6289
granite_eme,bench_latency_max_cycles,11
granite_eme,bench_latency_min_cycles,11
granite_eme,bench_mbist_end_ns,103979
granite_eme,bench_mbist_rw_end_ns,44165
granite_eme,bench_mbist_rw_start_ns,10008
granite_eme,bench_mbist_start_ns,1367
granite_eme,bench_no_call_checked,796
granite_eme,bench_repeat8_checked,264
granite_eme,bench_repeat8_spacing_max_cycles,8
granite_eme,bench_repeat8_spacing_min_cycles,8
granite_eme,bench_stalls,0
granite_eme,bench_stream_end_ns,332512
granite_eme,bench_stream_start_ns,281230
granite_eme,bench_switch_edge_checked,1
granite_eme,bench_throughput_msps,120
granite_eme,cell_area_um2,1.93379e+06
granite_eme,core_area_um2,6.29969e+06
granite_eme,die_area_um2,6.39374e+06
granite_eme,excepted_endpoints,5556
granite_eme,exceptions,9
granite_eme,hold_slack_ns,0.122204
granite_eme,max_delays_ns,10
granite_eme,period_ns,8.333
granite_eme,power_mw,202.834
granite_eme,setup_slack_ns,0.258363
granite_eme,synth_cells,112775
granite_eme,timed_endpoints,56122
granite_eme,wire_length_um,6.53347e+06
