name,figure,value
dieppe,bench_block_cycles,108
dieppe,bench_steady_end_ns,51596
dieppe,bench_steady_start_ns,2937
dieppe,cell_area_um2,7743.37
dieppe,core_area_um2,41180.8
dieppe,die_area_um2,43001.5
dieppe,excepted_endpoints,3777
dieppe,exceptions,28
dieppe,hold_slack_ns,-0.004753
dieppe,max_delays_ns,21.967
dieppe,period_ns,0.9434
dieppe,power_mw,58.7764
dieppe,setup_slack_ns,0.01023
dieppe,synth_cells,51625
dieppe,timed_endpoints,46749
dieppe,wire_length_um,501384
