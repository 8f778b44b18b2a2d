name,figure,value
sru,bench_all_corrected_lines_per_kcycle,476
sru,bench_bist_cycles,5219
sru,bench_bist_end_ns,96741
sru,bench_bist_start_ns,55621
sru,bench_clean_read_cycles,6
sru,bench_column_pass_cycles,11262
sru,bench_core_init_cycles,515
sru,bench_corrected_read_cycles,19
sru,bench_cycles,13609
sru,bench_init_cycles,517
sru,bench_lines_per_kcycle,1000
sru,bench_starved_closure_spacing,1033
sru,bench_stuck_column_lines_per_kcycle,666
sru,bench_traffic_end_ns,47541
sru,bench_traffic_start_ns,5941
sru,bench_window_wait_cycles,1036
sru,cell_area_um2,2.63731e+06
sru,core_area_um2,6.5963e+06
sru,die_area_um2,6.70688e+06
sru,die_aspect,1.29947
sru,excepted_endpoints,14802
sru,exceptions,25
sru,hold_slack_ns,-0.039421
sru,max_delays_ns,8
sru,period_ns,8
sru,power_mw,289.594
sru,setup_slack_ns,-1.53067
sru,synth_cells,138380
sru,timed_endpoints,223241
sru,wire_length_um,1.79375e+07
