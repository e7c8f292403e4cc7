name,figure,value
ajuga_trk,bench_busy_pct,65.52
ajuga_trk,bench_channels,64
ajuga_trk,bench_cycles,40185
ajuga_trk,bench_dropped_blocks,0
ajuga_trk,bench_idle_end_ns,321467
ajuga_trk,bench_idle_start_ns,120384
ajuga_trk,bench_window_end_ns,757067
ajuga_trk,bench_window_start_ns,435587
ajuga_trk,cell_area_um2,3.16868e+06
ajuga_trk,core_area_um2,8.22944e+06
ajuga_trk,die_area_um2,8.35798e+06
ajuga_trk,excepted_endpoints,12430
ajuga_trk,exceptions,12
ajuga_trk,hold_slack_ns,0.072281
ajuga_trk,max_delays_ns,8
ajuga_trk,multicycles,3
ajuga_trk,period_ns,8
ajuga_trk,power_mw,112.499
ajuga_trk,setup_slack_ns,-0.007037
ajuga_trk,synth_cells,174415
ajuga_trk,timed_endpoints,102600
ajuga_trk,wire_length_um,1.46663e+07
