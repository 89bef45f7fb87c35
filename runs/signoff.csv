name,figure,value
gyongyos_ibc,bench_cycles,95585
gyongyos_ibc,bench_cycles_per_ctu,24175
gyongyos_ibc,bench_rec_visible_cycles,3
gyongyos_ibc,bench_result_latency_max,8
gyongyos_ibc,cell_area_um2,8391.58
gyongyos_ibc,core_area_um2,27919.4
gyongyos_ibc,die_area_um2,29422.7
gyongyos_ibc,excepted_endpoints,1697
gyongyos_ibc,exceptions,11
gyongyos_ibc,hold_slack_ns,0.007484
gyongyos_ibc,max_delays_ns,0.941
gyongyos_ibc,period_ns,0.941
gyongyos_ibc,power_mw,68.9622
gyongyos_ibc,setup_slack_ns,0.021234
gyongyos_ibc,synth_cells,54233
gyongyos_ibc,timed_endpoints,34537
gyongyos_ibc,wire_length_um,416623
gyongyos_ibc_1200,bench_cycles,95967
gyongyos_ibc_1200,bench_cycles_per_ctu,24176
gyongyos_ibc_1200,bench_rec_visible_cycles,3
gyongyos_ibc_1200,bench_result_latency_max,11
gyongyos_ibc_1200,cell_area_um2,8625.15
gyongyos_ibc_1200,core_area_um2,27919.4
gyongyos_ibc_1200,die_area_um2,29422.7
gyongyos_ibc_1200,excepted_endpoints,2191
gyongyos_ibc_1200,exceptions,11
gyongyos_ibc_1200,hold_slack_ns,0.008555
gyongyos_ibc_1200,max_delays_ns,0.833
gyongyos_ibc_1200,period_ns,0.833
gyongyos_ibc_1200,power_mw,77.8466
gyongyos_ibc_1200,setup_slack_ns,0.020037
gyongyos_ibc_1200,standard_cell_power_mw,23.7066
gyongyos_ibc_1200,synth_cells,55560
gyongyos_ibc_1200,timed_endpoints,38247
gyongyos_ibc_1200,wire_length_um,436329
gyongyos_ibc_eco,bench_cycles,95957
gyongyos_ibc_eco,bench_cycles_per_ctu,24175
gyongyos_ibc_eco,bench_rec_visible_cycles,3
gyongyos_ibc_eco,bench_result_latency_max,8
gyongyos_ibc_eco,cell_area_um2,8471.18
gyongyos_ibc_eco,cells_moved_beyond_resized,-4
gyongyos_ibc_eco,core_area_um2,27919.4
gyongyos_ibc_eco,die_area_um2,29422.7
gyongyos_ibc_eco,excepted_endpoints,2025
gyongyos_ibc_eco,exceptions,11
gyongyos_ibc_eco,hold_slack_ns,0.008647
gyongyos_ibc_eco,max_delays_ns,0.941
gyongyos_ibc_eco,period_ns,0.941
gyongyos_ibc_eco,power_mw,69.0528
gyongyos_ibc_eco,setup_slack_ns,0.020222
gyongyos_ibc_eco,synth_cells,52953
gyongyos_ibc_eco,timed_endpoints,35055
gyongyos_ibc_eco,wire_length_um,424902
