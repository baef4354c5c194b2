name,figure,value
gyrfalcon_sb,bench_cycles,2892
gyrfalcon_sb,bench_lookups_per_kcycle,8000
gyrfalcon_sb,bench_returns_per_kcycle,3951
gyrfalcon_sb,cell_area_um2,2514.04
gyrfalcon_sb,core_area_um2,101552
gyrfalcon_sb,die_area_um2,103150
gyrfalcon_sb,excepted_endpoints,5494
gyrfalcon_sb,exceptions,8
gyrfalcon_sb,hold_slack_ns,0.005224
gyrfalcon_sb,max_delays_ns,1.111
gyrfalcon_sb,period_ns,1.111
gyrfalcon_sb,power_mw,220.585
gyrfalcon_sb,setup_slack_ns,0.075071
gyrfalcon_sb,synth_cells,23016
gyrfalcon_sb,timed_endpoints,14823
gyrfalcon_sb,wire_length_um,199061
gyrfalcon_sb-eco,bench_cycles,2890
gyrfalcon_sb-eco,bench_lookups_per_kcycle,5409
gyrfalcon_sb-eco,bench_returns_per_kcycle,2691
gyrfalcon_sb-eco,cell_area_um2,2514.04
gyrfalcon_sb-eco,core_area_um2,101552
gyrfalcon_sb-eco,die_area_um2,103150
gyrfalcon_sb-eco,excepted_endpoints,5494
gyrfalcon_sb-eco,exceptions,8
gyrfalcon_sb-eco,hold_slack_ns,0.005224
gyrfalcon_sb-eco,max_delays_ns,1.111
gyrfalcon_sb-eco,period_ns,1.111
gyrfalcon_sb-eco,power_mw,194.584
gyrfalcon_sb-eco,setup_slack_ns,0.075071
gyrfalcon_sb-eco,synth_cells,23016
gyrfalcon_sb-eco,timed_endpoints,14823
gyrfalcon_sb-eco,wire_length_um,199061
sb_slice,bench_cycles,2892
sb_slice,bench_lookups_per_kcycle,8000
sb_slice,bench_returns_per_kcycle,3951
sb_slice,cell_area_um2,3489.15
sb_slice,core_area_um2,8468.21
sb_slice,die_area_um2,8894.53
sb_slice,excepted_endpoints,0
sb_slice,exceptions,1
sb_slice,hold_slack_ns,0.005837
sb_slice,period_ns,1.111
sb_slice,power_mw,26.8172
sb_slice,setup_slack_ns,0.005525
sb_slice,synth_cells,37044
sb_slice,timed_endpoints,15662
sb_slice,wire_length_um,187108
sb_slice-eco,bench_cycles,2890
sb_slice-eco,bench_lookups_per_kcycle,5409
sb_slice-eco,bench_returns_per_kcycle,2691
sb_slice-eco,cell_area_um2,3489.15
sb_slice-eco,core_area_um2,8468.21
sb_slice-eco,die_area_um2,8894.53
sb_slice-eco,excepted_endpoints,0
sb_slice-eco,exceptions,1
sb_slice-eco,hold_slack_ns,0.005745
sb_slice-eco,period_ns,1.111
sb_slice-eco,power_mw,23.549
sb_slice-eco,setup_slack_ns,0.005908
sb_slice-eco,synth_cells,36822
sb_slice-eco,timed_endpoints,15678
sb_slice-eco,wire_length_um,188181
