name,figure,value
lane,bench_bits_per_kcycle,52.11
lane,bench_full_load_end_ns,2.03482e+06
lane,bench_full_load_start_ns,1.93462e+06
lane,bench_idle_end_ns,2.27726e+06
lane,bench_idle_start_ns,2.2344e+06
lane,bench_one_lane_end_ns,2.16308e+06
lane,bench_one_lane_start_ns,2.11912e+06
lane,cell_area_um2,386259
lane,core_area_um2,765764
lane,die_area_um2,779314
lane,excepted_endpoints,0
lane,exceptions,9
lane,hold_slack_ns,0.061219
lane,period_ns,8.6806
lane,power_mw,16.8597
lane,setup_slack_ns,0.1627
lane,synth_cells,20900
lane,timed_endpoints,35026
lane,wire_length_um,997055
