name,figure,value
chip,bench_bits_per_kcycle,52.097
chip,bench_full_load_end_ns,2.07079e+06
chip,bench_full_load_start_ns,1.97059e+06
chip,bench_idle_end_ns,2.27726e+06
chip,bench_idle_start_ns,2.2344e+06
chip,bench_one_lane_end_ns,2.19509e+06
chip,bench_one_lane_start_ns,2.15106e+06
chip,cell_area_um2,64532.8
chip,core_area_um2,3.16965e+06
chip,die_area_um2,6.2001e+06
chip,excepted_endpoints,3284
chip,exceptions,23
chip,hold_slack_ns,0.108343
chip,max_delays_ns,163.403
chip,period_ns,8.6806
chip,power_mw,66.7816
chip,setup_slack_ns,0.285664
chip,synth_cells,1622
chip,timed_endpoints,4835
chip,wire_length_um,463141
chip_eco,bench_bits_per_kcycle,52.084
chip_eco,bench_full_load_end_ns,2.12746e+06
chip_eco,bench_full_load_start_ns,2.02726e+06
chip_eco,bench_idle_end_ns,2.33396e+06
chip_eco,bench_idle_start_ns,2.2911e+06
chip_eco,bench_one_lane_end_ns,2.25176e+06
chip_eco,bench_one_lane_start_ns,2.20774e+06
chip_eco,cell_area_um2,64603.5
chip_eco,core_area_um2,3.16965e+06
chip_eco,die_area_um2,6.2001e+06
chip_eco,excepted_endpoints,3284
chip_eco,exceptions,23
chip_eco,hold_slack_ns,0.108343
chip_eco,max_delays_ns,163.403
chip_eco,period_ns,8.6806
chip_eco,power_mw,66.7677
chip_eco,setup_slack_ns,0.285752
chip_eco,synth_cells,1622
chip_eco,timed_endpoints,4835
chip_eco,wire_length_um,463146
lane,bench_bits_per_kcycle,52.097
lane,bench_full_load_end_ns,2.07079e+06
lane,bench_full_load_start_ns,1.97059e+06
lane,bench_idle_end_ns,2.27726e+06
lane,bench_idle_start_ns,2.2344e+06
lane,bench_one_lane_end_ns,2.19509e+06
lane,bench_one_lane_start_ns,2.15106e+06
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
lane_eco,bench_bits_per_kcycle,52.084
lane_eco,bench_full_load_end_ns,2.12746e+06
lane_eco,bench_full_load_start_ns,2.02726e+06
lane_eco,bench_idle_end_ns,2.33396e+06
lane_eco,bench_idle_start_ns,2.2911e+06
lane_eco,bench_one_lane_end_ns,2.25176e+06
lane_eco,bench_one_lane_start_ns,2.20774e+06
lane_eco,cell_area_um2,389949
lane_eco,core_area_um2,773863
lane_eco,die_area_um2,787450
lane_eco,excepted_endpoints,0
lane_eco,exceptions,9
lane_eco,hold_slack_ns,0.033493
lane_eco,period_ns,8.6806
lane_eco,power_mw,18.004
lane_eco,setup_slack_ns,0.164069
lane_eco,synth_cells,20278
lane_eco,timed_endpoints,35946
lane_eco,wire_length_um,973956
