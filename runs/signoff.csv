name,figure,value
chip,bench_bits_per_kcycle,52.084
chip,bench_full_load_end_ns,2.12746e+06
chip,bench_full_load_start_ns,2.02726e+06
chip,bench_idle_end_ns,2.33396e+06
chip,bench_idle_start_ns,2.2911e+06
chip,bench_one_lane_end_ns,2.25176e+06
chip,bench_one_lane_start_ns,2.20774e+06
chip,cell_area_um2,64532.8
chip,core_area_um2,3.16965e+06
chip,die_area_um2,6.2001e+06
chip,excepted_endpoints,3284
chip,exceptions,23
chip,hold_slack_ns,0.05005
chip,max_delays_ns,163.403
chip,period_ns,8.6806
chip,power_mw,66.7816
chip,setup_slack_ns,0.103135
chip,synth_cells,1622
chip,timed_endpoints,4835
chip,wire_length_um,473306
lane,bench_bits_per_kcycle,52.084
lane,bench_full_load_end_ns,2.12746e+06
lane,bench_full_load_start_ns,2.02726e+06
lane,bench_idle_end_ns,2.33396e+06
lane,bench_idle_start_ns,2.2911e+06
lane,bench_one_lane_end_ns,2.25176e+06
lane,bench_one_lane_start_ns,2.20774e+06
lane,cell_area_um2,387240
lane,core_area_um2,773863
lane,die_area_um2,787450
lane,excepted_endpoints,0
lane,exceptions,9
lane,hold_slack_ns,0.012125
lane,period_ns,8.6806
lane,power_mw,18.017
lane,setup_slack_ns,0.189495
lane,synth_cells,20162
lane,timed_endpoints,35942
lane,wire_length_um,974146
