name,figure,value
otoro_srg,bench_dirty_rate_permille,1000
otoro_srg,bench_snoop_rate_permille,1000
otoro_srg,cell_area_um2,6382.35
otoro_srg,core_area_um2,27349.2
otoro_srg,die_area_um2,29284.5
otoro_srg,excepted_endpoints,638
otoro_srg,exceptions,9
otoro_srg,hold_slack_ns,0.005902
otoro_srg,max_delays_ns,1.176
otoro_srg,period_ns,1.176
otoro_srg,power_mw,81.8506
otoro_srg,setup_slack_ns,0.008503
otoro_srg,synth_cells,26998
otoro_srg,timed_endpoints,41341
otoro_srg,wire_length_um,367064
otoro_srg_eco,bench_dirty_rate_permille,1000
otoro_srg_eco,bench_skid_hold_longest_cycles,62
otoro_srg_eco,bench_skid_hold_max_cycles,14
otoro_srg_eco,bench_snoop_rate_permille,1000
otoro_srg_eco,cell_area_um2,6382.57
otoro_srg_eco,core_area_um2,27349.2
otoro_srg_eco,die_area_um2,29284.5
otoro_srg_eco,excepted_endpoints,638
otoro_srg_eco,exceptions,9
otoro_srg_eco,hold_slack_ns,0.005902
otoro_srg_eco,max_delays_ns,1.176
otoro_srg_eco,period_ns,1.176
otoro_srg_eco,power_mw,81.8507
otoro_srg_eco,setup_slack_ns,0.008751
otoro_srg_eco,synth_cells,28260
otoro_srg_eco,timed_endpoints,41341
otoro_srg_eco,wire_length_um,367129
