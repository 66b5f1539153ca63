name,figure,value
dir_slice,bench_accepts_per_kcycle,500
dir_slice,bench_cycles,35326
dir_slice,bench_first_output_cycles,10
dir_slice,bench_snoop_responses_per_request,2
dir_slice,bench_workload_end_ns,18801.3
dir_slice,cell_area_um2,11185.8
dir_slice,core_area_um2,38631.2
dir_slice,die_area_um2,40394.8
dir_slice,excepted_endpoints,8334
dir_slice,exceptions,26
dir_slice,hold_slack_ns,0.008431
dir_slice,max_delays_ns,11.176
dir_slice,period_ns,1.176
dir_slice,power_mw,98.9426
dir_slice,setup_slack_ns,0.087959
dir_slice,synth_cells,53012
dir_slice,timed_endpoints,61643
dir_slice,wire_length_um,890108
dir_slice_950,bench_accepts_per_kcycle,500
dir_slice_950,bench_cycles,35326
dir_slice_950,bench_first_output_cycles,10
dir_slice_950,bench_snoop_responses_per_request,2
dir_slice_950,bench_workload_end_ns,18801.3
dir_slice_950,cell_area_um2,11177
dir_slice_950,core_area_um2,38631.2
dir_slice_950,die_area_um2,40394.8
dir_slice_950,excepted_endpoints,8330
dir_slice_950,exceptions,26
dir_slice_950,hold_slack_ns,0.011008
dir_slice_950,max_delays_ns,11.0526
dir_slice_950,period_ns,1.0526
dir_slice_950,power_mw,109.857
dir_slice_950,setup_slack_ns,0.069789
dir_slice_950,synth_cells,52958
dir_slice_950,timed_endpoints,61642
dir_slice_950,wire_length_um,844557
