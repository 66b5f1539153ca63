name,figure,value
dir_slice,bench_accepts_per_kcycle,500
dir_slice,bench_cycles,16457
dir_slice,bench_first_output_cycles,10
dir_slice,cell_area_um2,10851.5
dir_slice,core_area_um2,38631.2
dir_slice,die_area_um2,40394.8
dir_slice,excepted_endpoints,8270
dir_slice,exceptions,26
dir_slice,hold_slack_ns,0.010572
dir_slice,max_delays_ns,11.176
dir_slice,period_ns,1.176
dir_slice,power_mw,97.5865
dir_slice,setup_slack_ns,0.084839
dir_slice,synth_cells,52293
dir_slice,timed_endpoints,60578
dir_slice,wire_length_um,848036
