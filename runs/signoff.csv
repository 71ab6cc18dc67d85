name,figure,value
gharial_cce,bench_events_per_us,800
gharial_cce,bench_latency_max_cycles,29
gharial_cce,bench_quarter_events_per_us,200
gharial_cce,bench_repeat_gap_max_cycles,22
gharial_cce,bench_window_end_ns,6224.38
gharial_cce,bench_window_start_ns,3724.38
gharial_cce,cell_area_um2,15019.7
gharial_cce,core_area_um2,47632.9
gharial_cce,die_area_um2,49576.1
gharial_cce,excepted_endpoints,8
gharial_cce,exceptions,5
gharial_cce,hold_slack_ns,0.00371
gharial_cce,max_delays_ns,1.25
gharial_cce,period_ns,1.25
gharial_cce,power_mw,57.0854
gharial_cce,setup_slack_ns,0.044373
gharial_cce,synth_cells,72599
gharial_cce,timed_endpoints,121140
gharial_cce,wire_length_um,764227
