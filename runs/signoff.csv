name,figure,value
dieppe,bench_block_cycles,108
dieppe,bench_steady_end_ns,51596
dieppe,bench_steady_start_ns,2937
dieppe,cell_area_um2,7686.63
dieppe,core_area_um2,42305.9
dieppe,die_area_um2,44151.2
dieppe,excepted_endpoints,3785
dieppe,exceptions,28
dieppe,hold_slack_ns,-0.002941
dieppe,max_delays_ns,21.967
dieppe,period_ns,0.9434
dieppe,power_mw,58.8717
dieppe,setup_slack_ns,-0.029179
dieppe,synth_cells,51479
dieppe,timed_endpoints,46006
dieppe,wire_length_um,518489
