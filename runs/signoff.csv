name,figure,value
dronero_ore,bench_beats_per_kcycle,1000
dronero_ore,bench_cycles,8334
dronero_ore,bench_events_per_kcycle,1000
dronero_ore,bench_lanes,2
dronero_ore,bench_latency_cycles,8
dronero_ore,bench_window_end_ns,8663
dronero_ore,bench_window_start_ns,6311
dronero_ore,cell_area_um2,9755.17
dronero_ore,core_area_um2,31248.3
dronero_ore,die_area_um2,32838.4
dronero_ore,event_rate_margin,0
dronero_ore,excepted_endpoints,8
dronero_ore,exceptions,6
dronero_ore,hold_slack_ns,0.00938
dronero_ore,max_delays_ns,1.176
dronero_ore,outline_aspect,1.59639
dronero_ore,period_ns,1.176
dronero_ore,power_mw,79.418
dronero_ore,setup_slack_ns,0.032557
dronero_ore,synth_cells,52949
dronero_ore,timed_endpoints,55308
dronero_ore,wire_length_um,637377
