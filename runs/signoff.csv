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
