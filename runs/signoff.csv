name,figure,value
gyongyos_ibc,bench_cycles,95585
gyongyos_ibc,bench_cycles_per_ctu,24175
gyongyos_ibc,bench_rec_visible_cycles,3
gyongyos_ibc,bench_result_latency_max,8
gyongyos_ibc,cell_area_um2,8474.09
gyongyos_ibc,core_area_um2,27919.4
gyongyos_ibc,die_area_um2,29422.7
gyongyos_ibc,excepted_endpoints,2107
gyongyos_ibc,exceptions,11
gyongyos_ibc,hold_slack_ns,0.007428
gyongyos_ibc,max_delays_ns,0.941
gyongyos_ibc,period_ns,0.941
gyongyos_ibc,power_mw,71.3888
gyongyos_ibc,setup_slack_ns,0.051164
gyongyos_ibc,synth_cells,55151
gyongyos_ibc,timed_endpoints,34513
gyongyos_ibc,wire_length_um,420649
