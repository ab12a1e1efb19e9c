name,figure,value
sumcheck_array,bench_cycles,15198
sumcheck_array,bench_eval_window_end_ns,2874.82
sumcheck_array,bench_eval_window_start_ns,1089.71
sumcheck_array,bench_fold_window_end_ns,3393.78
sumcheck_array,bench_fold_window_start_ns,2993.71
sumcheck_array,bench_lane_cycles_per_pair,10.184
sumcheck_array,cell_area_um2,6502.84
sumcheck_array,core_area_um2,131677
sumcheck_array,die_area_um2,133462
sumcheck_array,excepted_endpoints,9533
sumcheck_array,exceptions,28
sumcheck_array,hold_slack_ns,0.004225
sumcheck_array,max_delays_ns,7.586
sumcheck_array,multicycles,3
sumcheck_array,period_ns,0.893
sumcheck_array,power_mw,234.717
sumcheck_array,setup_slack_ns,0.012436
sumcheck_array,synth_cells,35068
sumcheck_array,timed_endpoints,62224
sumcheck_array,wire_length_um,892052
sumcheck_tile,bench_cycles,15198
sumcheck_tile,bench_eval_window_end_ns,2874.82
sumcheck_tile,bench_eval_window_start_ns,1089.71
sumcheck_tile,bench_fold_window_end_ns,3393.78
sumcheck_tile,bench_fold_window_start_ns,2993.71
sumcheck_tile,bench_lane_cycles_per_pair,10.184
sumcheck_tile,cell_area_um2,3750.76
sumcheck_tile,core_area_um2,6296.99
sumcheck_tile,die_area_um2,6654.02
sumcheck_tile,excepted_endpoints,0
sumcheck_tile,exceptions,4
sumcheck_tile,hold_slack_ns,0.00501
sumcheck_tile,period_ns,0.893
sumcheck_tile,power_mw,15.4989
sumcheck_tile,setup_slack_ns,0.001898
sumcheck_tile,synth_cells,27037
sumcheck_tile,timed_endpoints,25903
sumcheck_tile,wire_length_um,135894
