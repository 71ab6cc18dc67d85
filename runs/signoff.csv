name,figure,value
gharial_cce,bench_events_per_us,800
gharial_cce,bench_latency_max_cycles,29
gharial_cce,bench_quarter_events_per_us,200
gharial_cce,bench_repeat_gap_max_cycles,22
gharial_cce,bench_window_end_ns,6226.88
gharial_cce,bench_window_start_ns,3726.88
gharial_cce,cell_area_um2,13043
gharial_cce,core_area_um2,43953.9
gharial_cce,die_area_um2,45821.3
gharial_cce,excepted_endpoints,8
gharial_cce,exceptions,5
gharial_cce,hold_slack_ns,0.007047
gharial_cce,max_delays_ns,1.25
gharial_cce,period_ns,1.25
gharial_cce,power_mw,55.2372
gharial_cce,setup_slack_ns,0.024515
gharial_cce,synth_cells,68584
gharial_cce,timed_endpoints,86449
gharial_cce,wire_length_um,714387
gharial_cce-ecn,bench_ecn_acks_cleared,1661
gharial_cce-ecn,bench_ecn_acks_either,89
gharial_cce-ecn,bench_ecn_stream_stalls_off,0
gharial_cce-ecn,bench_ecn_stream_stalls_on,920
gharial_cce-ecn,bench_events_per_us,800
gharial_cce-ecn,bench_latency_max_cycles,29
gharial_cce-ecn,bench_quarter_events_per_us,200
gharial_cce-ecn,bench_repeat_gap_max_cycles,22
gharial_cce-ecn,bench_window_end_ns,6226.88
gharial_cce-ecn,bench_window_start_ns,3726.88
gharial_cce-ecn,cell_area_um2,13043
gharial_cce-ecn,core_area_um2,43953.9
gharial_cce-ecn,die_area_um2,45821.3
gharial_cce-ecn,excepted_endpoints,8
gharial_cce-ecn,exceptions,5
gharial_cce-ecn,hold_slack_ns,0.007047
gharial_cce-ecn,max_delays_ns,1.25
gharial_cce-ecn,period_ns,1.25
gharial_cce-ecn,power_mw,55.2377
gharial_cce-ecn,setup_slack_ns,0.024515
gharial_cce-ecn,synth_cells,68359
gharial_cce-ecn,timed_endpoints,86451
gharial_cce-ecn,wire_length_um,714798
gharial_cce-eco,bench_events_per_us,800
gharial_cce-eco,bench_latency_max_cycles,29
gharial_cce-eco,bench_quarter_events_per_us,200
gharial_cce-eco,bench_repeat_gap_max_cycles,22
gharial_cce-eco,bench_window_end_ns,6226.88
gharial_cce-eco,bench_window_start_ns,3726.88
gharial_cce-eco,cell_area_um2,13043
gharial_cce-eco,core_area_um2,43953.9
gharial_cce-eco,die_area_um2,45821.3
gharial_cce-eco,excepted_endpoints,8
gharial_cce-eco,exceptions,5
gharial_cce-eco,hold_slack_ns,0.007047
gharial_cce-eco,max_delays_ns,1.25
gharial_cce-eco,period_ns,1.25
gharial_cce-eco,power_mw,55.2375
gharial_cce-eco,setup_slack_ns,0.024515
gharial_cce-eco,synth_cells,68584
gharial_cce-eco,timed_endpoints,86449
gharial_cce-eco,wire_length_um,714413
gharial_cce_900,bench_events_per_us,900.1
gharial_cce_900,bench_latency_max_cycles,29
gharial_cce_900,bench_quarter_events_per_us,225
gharial_cce_900,bench_repeat_gap_max_cycles,22
gharial_cce_900,bench_window_end_ns,5539.43
gharial_cce_900,bench_window_start_ns,3315.43
gharial_cce_900,cell_area_um2,13071.1
gharial_cce_900,core_area_um2,43953.9
gharial_cce_900,die_area_um2,45821.3
gharial_cce_900,excepted_endpoints,8
gharial_cce_900,exceptions,5
gharial_cce_900,hold_slack_ns,0.007177
gharial_cce_900,max_delays_ns,1.111
gharial_cce_900,period_ns,1.111
gharial_cce_900,power_mw,59.2765
gharial_cce_900,setup_slack_ns,0.018151
gharial_cce_900,synth_cells,68955
gharial_cce_900,timed_endpoints,86449
gharial_cce_900,wire_length_um,731297
gharial_cce_900-ecn,bench_ecn_acks_cleared,1661
gharial_cce_900-ecn,bench_ecn_acks_either,89
gharial_cce_900-ecn,bench_ecn_stream_stalls_off,0
gharial_cce_900-ecn,bench_ecn_stream_stalls_on,920
gharial_cce_900-ecn,bench_events_per_us,900.1
gharial_cce_900-ecn,bench_latency_max_cycles,29
gharial_cce_900-ecn,bench_quarter_events_per_us,225
gharial_cce_900-ecn,bench_repeat_gap_max_cycles,22
gharial_cce_900-ecn,bench_window_end_ns,5539.43
gharial_cce_900-ecn,bench_window_start_ns,3315.43
gharial_cce_900-ecn,cell_area_um2,13071.1
gharial_cce_900-ecn,core_area_um2,43953.9
gharial_cce_900-ecn,die_area_um2,45821.3
gharial_cce_900-ecn,excepted_endpoints,8
gharial_cce_900-ecn,exceptions,5
gharial_cce_900-ecn,hold_slack_ns,0.00718
gharial_cce_900-ecn,max_delays_ns,1.111
gharial_cce_900-ecn,period_ns,1.111
gharial_cce_900-ecn,power_mw,59.2775
gharial_cce_900-ecn,setup_slack_ns,0.020862
gharial_cce_900-ecn,synth_cells,70841
gharial_cce_900-ecn,timed_endpoints,86451
gharial_cce_900-ecn,wire_length_um,731738
gharial_cce_tall,bench_ecn_acks_cleared,1661
gharial_cce_tall,bench_ecn_acks_either,89
gharial_cce_tall,bench_ecn_stream_stalls_off,0
gharial_cce_tall,bench_ecn_stream_stalls_on,920
gharial_cce_tall,bench_events_per_us,800
gharial_cce_tall,bench_latency_max_cycles,29
gharial_cce_tall,bench_quarter_events_per_us,200
gharial_cce_tall,bench_repeat_gap_max_cycles,22
gharial_cce_tall,bench_window_end_ns,6226.88
gharial_cce_tall,bench_window_start_ns,3726.88
gharial_cce_tall,cell_area_um2,13128.2
gharial_cce_tall,core_area_um2,44143.6
gharial_cce_tall,die_area_um2,46015
gharial_cce_tall,excepted_endpoints,8
gharial_cce_tall,exceptions,5
gharial_cce_tall,hold_slack_ns,0.007006
gharial_cce_tall,max_delays_ns,1.25
gharial_cce_tall,period_ns,1.25
gharial_cce_tall,power_mw,55.6534
gharial_cce_tall,setup_slack_ns,0.020106
gharial_cce_tall,synth_cells,68359
gharial_cce_tall,timed_endpoints,86454
gharial_cce_tall,wire_length_um,763115
