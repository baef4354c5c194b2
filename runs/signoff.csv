name,figure,value
sb_slice,bench_cycles,2892
sb_slice,bench_lookups_per_kcycle,8000
sb_slice,bench_returns_per_kcycle,3951
sb_slice,cell_area_um2,3384.02
sb_slice,core_area_um2,8468.21
sb_slice,die_area_um2,8894.53
sb_slice,excepted_endpoints,0
sb_slice,exceptions,1
sb_slice,hold_slack_ns,0.00499
sb_slice,period_ns,1.111
sb_slice,power_mw,26.1032
sb_slice,setup_slack_ns,0.007349
sb_slice,synth_cells,37044
sb_slice,timed_endpoints,15510
sb_slice,wire_length_um,185059
