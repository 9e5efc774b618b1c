name,figure,value
dieppe,bench_block_cycles,108
dieppe,bench_steady_end_ns,51596
dieppe,bench_steady_start_ns,2937
dieppe,cell_area_um2,7648.29
dieppe,core_area_um2,41284.8
dieppe,die_area_um2,43107.7
dieppe,excepted_endpoints,3809
dieppe,exceptions,28
dieppe,hold_slack_ns,0.005615
dieppe,max_delays_ns,21.967
dieppe,period_ns,0.9434
dieppe,power_mw,57.6277
dieppe,setup_slack_ns,0.021343
dieppe,synth_cells,51989
dieppe,timed_endpoints,46766
dieppe,wire_length_um,520228
