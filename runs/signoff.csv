name,figure,value
yucca_bf,bench_beats_per_kcycle,500
yucca_bf,bench_cycles,355513
yucca_bf,bench_holdoff_early_max,0
yucca_bf,bench_holdoff_start_max,0
yucca_bf,bench_holdoff_steer_max,0
yucca_bf,bench_holdoff_transmit_max,0
yucca_bf,bench_tx_count_lag_excluded_min,2
yucca_bf,bench_tx_count_lag_included_max,1
yucca_bf,bench_tx_count_reads,536
yucca_bf,cell_area_um2,13060.4
yucca_bf,core_area_um2,38392.3
yucca_bf,die_area_um2,40139.1
yucca_bf,excepted_endpoints,360
yucca_bf,exceptions,16
yucca_bf,hold_slack_ns,0.010976
yucca_bf,max_delays_ns,0.941
yucca_bf,period_ns,0.941
yucca_bf,power_mw,42.8296
yucca_bf,setup_slack_ns,0.036829
yucca_bf,synth_cells,66349
yucca_bf,timed_endpoints,82234
yucca_bf,wire_length_um,451188
yucca_bf_lines8,bench_beats_per_kcycle,500
yucca_bf_lines8,bench_cycles,356406
yucca_bf_lines8,bench_holdoff_early_max,0
yucca_bf_lines8,bench_holdoff_start_max,0
yucca_bf_lines8,bench_holdoff_steer_max,0
yucca_bf_lines8,bench_holdoff_transmit_max,0
yucca_bf_lines8,bench_tx_count_lag_excluded_min,2
yucca_bf_lines8,bench_tx_count_lag_included_max,1
yucca_bf_lines8,bench_tx_count_reads,536
yucca_bf_lines8,cell_area_um2,14023.3
yucca_bf_lines8,core_area_um2,40351.8
yucca_bf_lines8,die_area_um2,42141.6
yucca_bf_lines8,excepted_endpoints,360
yucca_bf_lines8,exceptions,16
yucca_bf_lines8,hold_slack_ns,0.010773
yucca_bf_lines8,max_delays_ns,0.941
yucca_bf_lines8,period_ns,0.941
yucca_bf_lines8,power_mw,46.0746
yucca_bf_lines8,setup_slack_ns,0.030605
yucca_bf_lines8,synth_cells,71782
yucca_bf_lines8,timed_endpoints,87238
yucca_bf_lines8,wire_length_um,487596
