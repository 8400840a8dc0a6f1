name,figure,value
slice,bench_angle_cycles,21519
slice,bench_frame_tail_cycles,33649
slice,bench_load_end_ns,593341
slice,bench_load_start_ns,55316
slice,cell_area_um2,496601
slice,core_area_um2,1.64957e+06
slice,die_area_um2,1.68204e+06
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.040762
slice,period_ns,8.333
slice,power_mw,30.5323
slice,setup_slack_ns,0.294036
slice,synth_cells,25558
slice,timed_endpoints,17068
slice,wire_length_um,1.96898e+06
