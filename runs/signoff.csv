name,figure,value
yucca_bf,bench_beats_per_kcycle,500
yucca_bf,bench_cycles,355513
yucca_bf,cell_area_um2,11309.3
yucca_bf,core_area_um2,35113.3
yucca_bf,die_area_um2,36783.6
yucca_bf,excepted_endpoints,356
yucca_bf,exceptions,16
yucca_bf,hold_slack_ns,0.005297
yucca_bf,max_delays_ns,0.941
yucca_bf,period_ns,0.941
yucca_bf,power_mw,73.245
yucca_bf,setup_slack_ns,0.027068
yucca_bf,synth_cells,57979
yucca_bf,timed_endpoints,68160
yucca_bf,wire_length_um,347081
