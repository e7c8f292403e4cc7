name,figure,value
ajuga_trk,bench_busy_pct,65.37
ajuga_trk,bench_channels,32
ajuga_trk,bench_cycles,40185
ajuga_trk,bench_dropped_blocks,0
ajuga_trk,bench_idle_end_ns,358267
ajuga_trk,bench_idle_start_ns,155304
ajuga_trk,bench_window_end_ns,603187
ajuga_trk,bench_window_start_ns,281707
ajuga_trk,cell_area_um2,2.62069e+06
ajuga_trk,core_area_um2,7.32972e+06
ajuga_trk,die_area_um2,7.45107e+06
ajuga_trk,excepted_endpoints,11368
ajuga_trk,exceptions,12
ajuga_trk,hold_slack_ns,0.065686
ajuga_trk,max_delays_ns,8
ajuga_trk,multicycles,3
ajuga_trk,period_ns,8
ajuga_trk,power_mw,105.023
ajuga_trk,setup_slack_ns,0.33282
ajuga_trk,synth_cells,135263
ajuga_trk,timed_endpoints,94022
ajuga_trk,wire_length_um,1.1237e+07
