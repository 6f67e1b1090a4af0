name,figure,value
tub,bench_cycles,8033
tub,bench_drain_lines_per_kcycle,1000
tub,bench_evict_missing_first_half,0
tub,bench_evict_wait_longest,383
tub,bench_fill_lines_per_kcycle,1000
tub,bench_hot_line_abort_pct,93
tub,bench_lone_evict_wait_slice0,41
tub,bench_lone_evict_wait_slice1,65
tub,bench_lone_evict_wait_slice2,44
tub,bench_lone_evict_wait_slice3,68
tub,bench_lone_evict_wait_slice4,68
tub,bench_lone_evict_wait_slice5,92
tub,bench_lone_evict_wait_slice6,68
tub,bench_lone_evict_wait_slice7,92
tub,bench_lone_request_wait_slice2,71
tub,bench_lone_request_wait_slice3,71
tub,bench_lone_request_wait_slice6,71
tub,bench_lone_snoop_data_wait_slice0,175
tub,bench_lone_snoop_data_wait_slice1,171
tub,bench_lone_snoop_data_wait_slice2,59
tub,bench_lone_snoop_data_wait_slice4,53
tub,bench_lone_snoop_response_wait_slice0,35
tub,bench_lone_snoop_response_wait_slice1,32
tub,bench_lone_snoop_response_wait_slice2,15
tub,bench_lone_snoop_response_wait_slice4,15
tub,bench_one_row_lines_per_kcycle,1000
tub,bench_pull_behind_repeats_data_wait_slice0,89
tub,bench_pull_behind_repeats_data_wait_slice7,89
tub,bench_single_slice_lines_per_kcycle,500
tub,bench_snoop_behind_pulls_data_wait_slice2,18
tub,bench_snoop_behind_pulls_data_wait_slice5,19
tub,bench_snoop_behind_pulls_response_wait_slice2,16
tub,bench_snoop_behind_pulls_response_wait_slice5,16
tub,bench_snoop_behind_repeats_data_wait_slice0,90
tub,bench_snoop_behind_repeats_data_wait_slice3,90
tub,bench_snoop_behind_repeats_response_wait_slice0,90
tub,bench_snoop_behind_repeats_response_wait_slice3,90
tub,bench_steady_begin_ns,934
tub,bench_steady_end_ns,6805
tub,cell_area_um2,3711.53
tub,core_area_um2,163852
tub,die_area_um2,164780
tub,excepted_endpoints,11764
tub,exceptions,25
tub,hold_slack_ns,0.007133
tub,max_delays_ns,11.176
tub,period_ns,1.176
tub,power_mw,99.344
tub,setup_slack_ns,0.013357
tub,synth_cells,17810
tub,timed_endpoints,59954
tub,wire_length_um,616006
tub_slice,bench_cycles,8033
tub_slice,bench_drain_lines_per_kcycle,1000
tub_slice,bench_evict_missing_first_half,0
tub_slice,bench_evict_wait_longest,383
tub_slice,bench_fill_lines_per_kcycle,1000
tub_slice,bench_hot_line_abort_pct,93
tub_slice,bench_lone_evict_wait_slice0,41
tub_slice,bench_lone_evict_wait_slice1,65
tub_slice,bench_lone_evict_wait_slice2,44
tub_slice,bench_lone_evict_wait_slice3,68
tub_slice,bench_lone_evict_wait_slice4,68
tub_slice,bench_lone_evict_wait_slice5,92
tub_slice,bench_lone_evict_wait_slice6,68
tub_slice,bench_lone_evict_wait_slice7,92
tub_slice,bench_lone_request_wait_slice2,71
tub_slice,bench_lone_request_wait_slice3,71
tub_slice,bench_lone_request_wait_slice6,71
tub_slice,bench_lone_snoop_data_wait_slice0,175
tub_slice,bench_lone_snoop_data_wait_slice1,171
tub_slice,bench_lone_snoop_data_wait_slice2,59
tub_slice,bench_lone_snoop_data_wait_slice4,53
tub_slice,bench_lone_snoop_response_wait_slice0,35
tub_slice,bench_lone_snoop_response_wait_slice1,32
tub_slice,bench_lone_snoop_response_wait_slice2,15
tub_slice,bench_lone_snoop_response_wait_slice4,15
tub_slice,bench_one_row_lines_per_kcycle,1000
tub_slice,bench_pull_behind_repeats_data_wait_slice0,89
tub_slice,bench_pull_behind_repeats_data_wait_slice7,89
tub_slice,bench_single_slice_lines_per_kcycle,500
tub_slice,bench_snoop_behind_pulls_data_wait_slice2,18
tub_slice,bench_snoop_behind_pulls_data_wait_slice5,19
tub_slice,bench_snoop_behind_pulls_response_wait_slice2,16
tub_slice,bench_snoop_behind_pulls_response_wait_slice5,16
tub_slice,bench_snoop_behind_repeats_data_wait_slice0,90
tub_slice,bench_snoop_behind_repeats_data_wait_slice3,90
tub_slice,bench_snoop_behind_repeats_response_wait_slice0,90
tub_slice,bench_snoop_behind_repeats_response_wait_slice3,90
tub_slice,bench_steady_begin_ns,934
tub_slice,bench_steady_end_ns,6805
tub_slice,cell_area_um2,6857.09
tub_slice,core_area_um2,15518.7
tub_slice,die_area_um2,15789
tub_slice,excepted_endpoints,0
tub_slice,exceptions,4
tub_slice,hold_slack_ns,0.00169
tub_slice,period_ns,1.176
tub_slice,power_mw,11.4872
tub_slice,setup_slack_ns,0.013179
tub_slice,synth_cells,34200
tub_slice,timed_endpoints,63318
tub_slice,wire_length_um,463728
