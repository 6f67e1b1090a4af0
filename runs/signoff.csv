name,figure,value
tub,bench_cycles,7981
tub,bench_drain_lines_per_kcycle,1000
tub,bench_fill_lines_per_kcycle,1000
tub,bench_hot_line_abort_pct,93
tub,bench_one_row_lines_per_kcycle,1000
tub,bench_single_slice_lines_per_kcycle,500
tub,bench_steady_begin_ns,934
tub,bench_steady_end_ns,6805
tub,cell_area_um2,3592.02
tub,core_area_um2,163852
tub,die_area_um2,164780
tub,excepted_endpoints,11020
tub,exceptions,25
tub,hold_slack_ns,0.002694
tub,max_delays_ns,11.176
tub,period_ns,1.176
tub,power_mw,99.7929
tub,setup_slack_ns,0.025066
tub,synth_cells,17479
tub,timed_endpoints,58961
tub,wire_length_um,612538
tub_slice,bench_cycles,7981
tub_slice,bench_drain_lines_per_kcycle,1000
tub_slice,bench_fill_lines_per_kcycle,1000
tub_slice,bench_hot_line_abort_pct,93
tub_slice,bench_one_row_lines_per_kcycle,1000
tub_slice,bench_single_slice_lines_per_kcycle,500
tub_slice,bench_steady_begin_ns,934
tub_slice,bench_steady_end_ns,6805
tub_slice,cell_area_um2,6707.95
tub_slice,core_area_um2,15518.7
tub_slice,die_area_um2,15789
tub_slice,excepted_endpoints,0
tub_slice,exceptions,4
tub_slice,hold_slack_ns,0.001353
tub_slice,period_ns,1.176
tub_slice,power_mw,11.5303
tub_slice,setup_slack_ns,0.014267
tub_slice,synth_cells,32904
tub_slice,timed_endpoints,62616
tub_slice,wire_length_um,451531
