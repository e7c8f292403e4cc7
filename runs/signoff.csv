name,figure,value
ajuga_trk,bench_busy_pct,65.38
ajuga_trk,bench_channels,32
ajuga_trk,bench_cycles,40185
ajuga_trk,bench_dropped_blocks,0
ajuga_trk,bench_idle_end_ns,356387
ajuga_trk,bench_idle_start_ns,155424
ajuga_trk,bench_window_end_ns,603307
ajuga_trk,bench_window_start_ns,281827
ajuga_trk,cell_area_um2,2.2286e+06
ajuga_trk,core_area_um2,6.57458e+06
ajuga_trk,die_area_um2,6.68954e+06
ajuga_trk,excepted_endpoints,11310
ajuga_trk,exceptions,12
ajuga_trk,hold_slack_ns,0.08242
ajuga_trk,max_delays_ns,8
ajuga_trk,multicycles,3
ajuga_trk,period_ns,8
ajuga_trk,power_mw,68.1497
ajuga_trk,setup_slack_ns,0.244214
ajuga_trk,synth_cells,105782
ajuga_trk,timed_endpoints,84594
ajuga_trk,wire_length_um,9.33768e+06
