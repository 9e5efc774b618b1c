name,figure,value
dieppe,bench_block_cycles,108
dieppe,bench_steady_end_ns,51596
dieppe,bench_steady_start_ns,2937
dieppe,cell_area_um2,7616.17
dieppe,core_area_um2,41163.5
dieppe,die_area_um2,42983.7
dieppe,excepted_endpoints,3771
dieppe,exceptions,28
dieppe,hold_slack_ns,0.005785
dieppe,max_delays_ns,21.967
dieppe,period_ns,0.9434
dieppe,power_mw,57.4785
dieppe,setup_slack_ns,0.019306
dieppe,synth_cells,51499
dieppe,timed_endpoints,46745
dieppe,wire_length_um,494446
