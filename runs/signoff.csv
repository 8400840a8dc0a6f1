name,figure,value
engine,bench_angle_cycles,21519
engine,bench_frame_tail_cycles,33649
engine,bench_idle_end_ns,25348
engine,bench_idle_start_ns,5346
engine,bench_load_end_ns,593516
engine,bench_load_start_ns,55491
engine,cell_area_um2,466290
engine,core_area_um2,7.95071e+06
engine,die_area_um2,8.00392e+06
engine,excepted_endpoints,422
engine,exceptions,11
engine,hold_slack_ns,0.097309
engine,max_delays_ns,8.333
engine,period_ns,8.333
engine,power_mw,124.314
engine,setup_slack_ns,0.545931
engine,synth_cells,13974
engine,timed_endpoints,20879
engine,wire_length_um,2.38164e+06
engine_eco1,bench_angle_cycles,21519
engine_eco1,bench_frame_tail_cycles,33649
engine_eco1,bench_idle_end_ns,25348
engine_eco1,bench_idle_start_ns,5346
engine_eco1,bench_load_end_ns,593516
engine_eco1,bench_load_start_ns,55491
engine_eco1,cell_area_um2,459168
engine_eco1,core_area_um2,7.95071e+06
engine_eco1,die_area_um2,8.00392e+06
engine_eco1,excepted_endpoints,422
engine_eco1,exceptions,11
engine_eco1,hold_slack_ns,0.093838
engine_eco1,max_delays_ns,8.333
engine_eco1,period_ns,8.333
engine_eco1,power_mw,123.502
engine_eco1,setup_slack_ns,0.48983
engine_eco1,synth_cells,13987
engine_eco1,timed_endpoints,20731
engine_eco1,wire_length_um,2.71789e+06
engine_eco2,bench_angle_cycles,21519
engine_eco2,bench_frame_tail_cycles,33649
engine_eco2,bench_idle_end_ns,25348
engine_eco2,bench_idle_start_ns,5346
engine_eco2,bench_load_end_ns,593516
engine_eco2,bench_load_start_ns,55491
engine_eco2,cell_area_um2,475630
engine_eco2,core_area_um2,7.95071e+06
engine_eco2,die_area_um2,8.00392e+06
engine_eco2,excepted_endpoints,422
engine_eco2,exceptions,11
engine_eco2,hold_slack_ns,0.09563
engine_eco2,max_delays_ns,8.333
engine_eco2,period_ns,8.333
engine_eco2,power_mw,124.636
engine_eco2,setup_slack_ns,0.381595
engine_eco2,synth_cells,14001
engine_eco2,timed_endpoints,20877
engine_eco2,wire_length_um,2.41918e+06
slice,bench_angle_cycles,21519
slice,bench_frame_tail_cycles,33649
slice,bench_idle_end_ns,25348
slice,bench_idle_start_ns,5346
slice,bench_load_end_ns,593516
slice,bench_load_start_ns,55491
slice,cell_area_um2,487747
slice,core_area_um2,1.55122e+06
slice,die_area_um2,1.58244e+06
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.061475
slice,period_ns,8.333
slice,power_mw,29.0769
slice,setup_slack_ns,1.01634
slice,synth_cells,21444
slice,timed_endpoints,17808
slice,wire_length_um,1.95534e+06
