name,figure,value
sdm_tile,bench_llrs_per_cycle,7
sdm_tile,bench_symbols_per_cycle,1
sdm_tile,cell_area_um2,3141.51
sdm_tile,core_area_um2,5447.73
sdm_tile,die_area_um2,5715.94
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,2
sdm_tile,hold_slack_ns,0.006919
sdm_tile,period_ns,0.925926
sdm_tile,power_mw,14.4843
sdm_tile,setup_slack_ns,0.035954
sdm_tile,synth_cells,18961
sdm_tile,timed_endpoints,14038
sdm_tile,wire_length_um,104985
sdm_tile_eco1,bench_llrs_per_cycle,7
sdm_tile_eco1,bench_symbols_per_cycle,1
sdm_tile_eco1,cell_area_um2,3144.57
sdm_tile_eco1,core_area_um2,5447.73
sdm_tile_eco1,die_area_um2,5715.94
sdm_tile_eco1,excepted_endpoints,0
sdm_tile_eco1,exceptions,2
sdm_tile_eco1,hold_slack_ns,0.006919
sdm_tile_eco1,period_ns,0.925926
sdm_tile_eco1,power_mw,14.4975
sdm_tile_eco1,setup_slack_ns,0.035954
sdm_tile_eco1,synth_cells,19146
sdm_tile_eco1,timed_endpoints,14038
sdm_tile_eco1,wire_length_um,105080
sdm_tile_sg12,bench_llrs_per_cycle,7
sdm_tile_sg12,bench_symbols_per_cycle,1
sdm_tile_sg12,cell_area_um2,3141.86
sdm_tile_sg12,core_area_um2,5447.73
sdm_tile_sg12,die_area_um2,5715.94
sdm_tile_sg12,excepted_endpoints,0
sdm_tile_sg12,exceptions,2
sdm_tile_sg12,hold_slack_ns,0.007131
sdm_tile_sg12,period_ns,0.833333
sdm_tile_sg12,power_mw,16.0455
sdm_tile_sg12,setup_slack_ns,0.027164
sdm_tile_sg12,synth_cells,19049
sdm_tile_sg12,timed_endpoints,14038
sdm_tile_sg12,wire_length_um,104175
sdm_tile_sg12_r3,bench_llrs_per_cycle,7
sdm_tile_sg12_r3,bench_symbols_per_cycle,1
sdm_tile_sg12_r3,cell_area_um2,3159.05
sdm_tile_sg12_r3,core_area_um2,5447.73
sdm_tile_sg12_r3,die_area_um2,5715.94
sdm_tile_sg12_r3,excepted_endpoints,0
sdm_tile_sg12_r3,exceptions,2
sdm_tile_sg12_r3,hold_slack_ns,0.007359
sdm_tile_sg12_r3,period_ns,0.833333
sdm_tile_sg12_r3,power_mw,16.2534
sdm_tile_sg12_r3,setup_slack_ns,0.030497
sdm_tile_sg12_r3,synth_cells,19049
sdm_tile_sg12_r3,timed_endpoints,14038
sdm_tile_sg12_r3,wire_length_um,104842
sdm_top,bench_decision_latency_cycles,12
sdm_top,bench_llrs_per_cycle,56
sdm_top,bench_symbols_per_cycle,8
sdm_top,cell_area_um2,2668.9
sdm_top,core_area_um2,78123.1
sdm_top,die_area_um2,78123.1
sdm_top,excepted_endpoints,2332
sdm_top,exceptions,10
sdm_top,hold_slack_ns,0.004182
sdm_top,max_delays_ns,2.92593
sdm_top,period_ns,0.925926
sdm_top,power_mw,183.414
sdm_top,setup_slack_ns,0.119896
sdm_top,synth_cells,8274
sdm_top,timed_endpoints,19066
sdm_top,wire_length_um,339509
sdm_top_eco1,bench_decision_latency_cycles,12
sdm_top_eco1,bench_llrs_per_cycle,56
sdm_top_eco1,bench_symbols_per_cycle,8
sdm_top_eco1,cell_area_um2,2669.16
sdm_top_eco1,core_area_um2,78123.1
sdm_top_eco1,die_area_um2,78123.1
sdm_top_eco1,excepted_endpoints,2332
sdm_top_eco1,exceptions,10
sdm_top_eco1,hold_slack_ns,0.004182
sdm_top_eco1,max_delays_ns,2.92593
sdm_top_eco1,period_ns,0.925926
sdm_top_eco1,power_mw,183.524
sdm_top_eco1,setup_slack_ns,0.118498
sdm_top_eco1,synth_cells,8274
sdm_top_eco1,timed_endpoints,19066
sdm_top_eco1,wire_length_um,339531
sdm_top_sg12,bench_decision_latency_cycles,12
sdm_top_sg12,bench_llrs_per_cycle,56
sdm_top_sg12,bench_symbols_per_cycle,8
sdm_top_sg12,cell_area_um2,2729.83
sdm_top_sg12,core_area_um2,78123.1
sdm_top_sg12,die_area_um2,78123.1
sdm_top_sg12,excepted_endpoints,2332
sdm_top_sg12,exceptions,10
sdm_top_sg12,hold_slack_ns,0.006233
sdm_top_sg12,max_delays_ns,2.83333
sdm_top_sg12,period_ns,0.833333
sdm_top_sg12,power_mw,201.512
sdm_top_sg12,setup_slack_ns,0.044967
sdm_top_sg12,synth_cells,8225
sdm_top_sg12,timed_endpoints,19066
sdm_top_sg12,wire_length_um,351109
sdm_top_sg12_eco2,bench_decision_latency_cycles,12
sdm_top_sg12_eco2,bench_llrs_per_cycle,56
sdm_top_sg12_eco2,bench_symbols_per_cycle,8
sdm_top_sg12_eco2,cell_area_um2,2729.83
sdm_top_sg12_eco2,core_area_um2,78123.1
sdm_top_sg12_eco2,die_area_um2,78123.1
sdm_top_sg12_eco2,excepted_endpoints,2334
sdm_top_sg12_eco2,exceptions,10
sdm_top_sg12_eco2,hold_slack_ns,0.006233
sdm_top_sg12_eco2,max_delays_ns,2.83333
sdm_top_sg12_eco2,period_ns,0.833333
sdm_top_sg12_eco2,power_mw,201.519
sdm_top_sg12_eco2,setup_slack_ns,0.047414
sdm_top_sg12_eco2,synth_cells,8213
sdm_top_sg12_eco2,timed_endpoints,19067
sdm_top_sg12_eco2,wire_length_um,352257
sdm_top_sg12_r2,bench_decision_latency_cycles,12
sdm_top_sg12_r2,bench_llrs_per_cycle,56
sdm_top_sg12_r2,bench_symbols_per_cycle,8
sdm_top_sg12_r2,cell_area_um2,2327.06
sdm_top_sg12_r2,core_area_um2,78123.1
sdm_top_sg12_r2,die_area_um2,78123.1
sdm_top_sg12_r2,excepted_endpoints,2332
sdm_top_sg12_r2,exceptions,10
sdm_top_sg12_r2,hold_slack_ns,0.005065
sdm_top_sg12_r2,max_delays_ns,2.83333
sdm_top_sg12_r2,period_ns,0.833333
sdm_top_sg12_r2,power_mw,200.377
sdm_top_sg12_r2,setup_slack_ns,0.054153
sdm_top_sg12_r2,synth_cells,8213
sdm_top_sg12_r2,timed_endpoints,19102
sdm_top_sg12_r2,wire_length_um,350153
sdm_top_sg12_r3,bench_decision_latency_cycles,12
sdm_top_sg12_r3,bench_llrs_per_cycle,56
sdm_top_sg12_r3,bench_symbols_per_cycle,8
sdm_top_sg12_r3,cell_area_um2,2350.14
sdm_top_sg12_r3,core_area_um2,78123.1
sdm_top_sg12_r3,die_area_um2,78123.1
sdm_top_sg12_r3,excepted_endpoints,2332
sdm_top_sg12_r3,exceptions,10
sdm_top_sg12_r3,hold_slack_ns,0.005735
sdm_top_sg12_r3,max_delays_ns,2.83333
sdm_top_sg12_r3,period_ns,0.833333
sdm_top_sg12_r3,power_mw,202.076
sdm_top_sg12_r3,setup_slack_ns,0.047002
sdm_top_sg12_r3,synth_cells,8213
sdm_top_sg12_r3,timed_endpoints,19102
sdm_top_sg12_r3,wire_length_um,349771
