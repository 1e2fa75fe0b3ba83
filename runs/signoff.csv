name,figure,value
yucca_bf,bench_beats_per_kcycle,500
yucca_bf,bench_cycles,355513
yucca_bf,bench_holdoff_early_max,0
yucca_bf,bench_holdoff_start_max,0
yucca_bf,bench_holdoff_steer_max,0
yucca_bf,bench_holdoff_transmit_max,0
yucca_bf,cell_area_um2,12833.7
yucca_bf,core_area_um2,38392.3
yucca_bf,die_area_um2,40139.1
yucca_bf,excepted_endpoints,356
yucca_bf,exceptions,16
yucca_bf,hold_slack_ns,0.01023
yucca_bf,max_delays_ns,0.941
yucca_bf,period_ns,0.941
yucca_bf,power_mw,73.9634
yucca_bf,setup_slack_ns,0.032712
yucca_bf,synth_cells,65957
yucca_bf,timed_endpoints,81738
yucca_bf,wire_length_um,447585
