name,figure,value
otoro_srg,bench_d2h_stall_release_gaps,0
otoro_srg,bench_d2h_stall_second_entry,9
otoro_srg,bench_d2h_stall_skid_cycles,1
otoro_srg,bench_dirty_rate_permille,1000
otoro_srg,bench_hold_first_rounds,12
otoro_srg,bench_hold_handshake_rounds,8
otoro_srg,bench_hold_stage_rounds,12
otoro_srg,bench_hold_stage_skid_rounds,6
otoro_srg,bench_pulled_behind_writeback_beat_waits,36
otoro_srg,bench_pulled_behind_writeback_idle,0
otoro_srg,bench_pulled_behind_writeback_other_idle,0
otoro_srg,bench_pulled_behind_writeback_rounds,8
otoro_srg,bench_skid_hold_longest_cycles,64
otoro_srg,bench_skid_hold_max_cycles,15
otoro_srg,bench_snoop_rate_permille,1000
otoro_srg,bench_stage_reset_both,6
otoro_srg,cell_area_um2,6365.61
otoro_srg,core_area_um2,27349.2
otoro_srg,die_area_um2,29284.5
otoro_srg,excepted_endpoints,668
otoro_srg,exceptions,10
otoro_srg,hold_slack_ns,0.007617
otoro_srg,max_delays_ns,1.176
otoro_srg,period_ns,1.176
otoro_srg,power_mw,83.1395
otoro_srg,setup_slack_ns,0.096672
otoro_srg,synth_cells,29648
otoro_srg,timed_endpoints,44052
otoro_srg,wire_length_um,373406
otoro_srg_900,bench_d2h_stall_release_gaps,0
otoro_srg_900,bench_d2h_stall_second_entry,9
otoro_srg_900,bench_d2h_stall_skid_cycles,1
otoro_srg_900,bench_dirty_rate_permille,1000
otoro_srg_900,bench_hold_first_rounds,12
otoro_srg_900,bench_hold_handshake_rounds,8
otoro_srg_900,bench_hold_stage_rounds,12
otoro_srg_900,bench_hold_stage_skid_rounds,6
otoro_srg_900,bench_pulled_behind_writeback_beat_waits,36
otoro_srg_900,bench_pulled_behind_writeback_idle,0
otoro_srg_900,bench_pulled_behind_writeback_other_idle,0
otoro_srg_900,bench_pulled_behind_writeback_rounds,8
otoro_srg_900,bench_skid_hold_longest_cycles,64
otoro_srg_900,bench_skid_hold_max_cycles,15
otoro_srg_900,bench_snoop_rate_permille,1000
otoro_srg_900,bench_stage_reset_both,6
otoro_srg_900,cell_area_um2,6365.61
otoro_srg_900,core_area_um2,27349.2
otoro_srg_900,die_area_um2,29284.5
otoro_srg_900,excepted_endpoints,668
otoro_srg_900,exceptions,10
otoro_srg_900,hold_slack_ns,0.007617
otoro_srg_900,max_delays_ns,1.111
otoro_srg_900,period_ns,1.111
otoro_srg_900,power_mw,86.0819
otoro_srg_900,setup_slack_ns,0.031672
otoro_srg_900,synth_cells,29648
otoro_srg_900,timed_endpoints,44052
otoro_srg_900,wire_length_um,373406
otoro_srg_eco,bench_d2h_stall_release_gaps,0
otoro_srg_eco,bench_d2h_stall_second_entry,9
otoro_srg_eco,bench_d2h_stall_skid_cycles,1
otoro_srg_eco,bench_dirty_rate_bit_set_permille,800
otoro_srg_eco,bench_dirty_rate_permille,1000
otoro_srg_eco,bench_early_read_step_idle_bit_clear,0
otoro_srg_eco,bench_early_read_step_idle_bit_set,4
otoro_srg_eco,bench_hold_first_rounds,12
otoro_srg_eco,bench_hold_handshake_rounds,8
otoro_srg_eco,bench_hold_stage_rounds,12
otoro_srg_eco,bench_hold_stage_skid_rounds,6
otoro_srg_eco,bench_pattern_rate_bit_clear_permille,1000
otoro_srg_eco,bench_pulled_behind_writeback_beat_waits,36
otoro_srg_eco,bench_pulled_behind_writeback_idle,0
otoro_srg_eco,bench_pulled_behind_writeback_other_idle,0
otoro_srg_eco,bench_pulled_behind_writeback_rounds,8
otoro_srg_eco,bench_skid_hold_longest_cycles,64
otoro_srg_eco,bench_skid_hold_max_cycles,15
otoro_srg_eco,bench_snoop_rate_permille,1000
otoro_srg_eco,bench_stage_reset_both,6
otoro_srg_eco,cell_area_um2,6365.61
otoro_srg_eco,core_area_um2,27349.2
otoro_srg_eco,die_area_um2,29284.5
otoro_srg_eco,excepted_endpoints,671
otoro_srg_eco,exceptions,10
otoro_srg_eco,hold_slack_ns,0.007616
otoro_srg_eco,max_delays_ns,1.176
otoro_srg_eco,period_ns,1.176
otoro_srg_eco,power_mw,83.14
otoro_srg_eco,setup_slack_ns,0.094967
otoro_srg_eco,synth_cells,29648
otoro_srg_eco,timed_endpoints,44063
otoro_srg_eco,wire_length_um,373796
otoro_srg_eco_900,bench_d2h_stall_release_gaps,0
otoro_srg_eco_900,bench_d2h_stall_second_entry,9
otoro_srg_eco_900,bench_d2h_stall_skid_cycles,1
otoro_srg_eco_900,bench_dirty_rate_bit_set_permille,800
otoro_srg_eco_900,bench_dirty_rate_permille,1000
otoro_srg_eco_900,bench_early_read_step_idle_bit_clear,0
otoro_srg_eco_900,bench_early_read_step_idle_bit_set,4
otoro_srg_eco_900,bench_hold_first_rounds,12
otoro_srg_eco_900,bench_hold_handshake_rounds,8
otoro_srg_eco_900,bench_hold_stage_rounds,12
otoro_srg_eco_900,bench_hold_stage_skid_rounds,6
otoro_srg_eco_900,bench_pattern_rate_bit_clear_permille,1000
otoro_srg_eco_900,bench_pulled_behind_writeback_beat_waits,36
otoro_srg_eco_900,bench_pulled_behind_writeback_idle,0
otoro_srg_eco_900,bench_pulled_behind_writeback_other_idle,0
otoro_srg_eco_900,bench_pulled_behind_writeback_rounds,8
otoro_srg_eco_900,bench_skid_hold_longest_cycles,64
otoro_srg_eco_900,bench_skid_hold_max_cycles,15
otoro_srg_eco_900,bench_snoop_rate_permille,1000
otoro_srg_eco_900,bench_stage_reset_both,6
otoro_srg_eco_900,cell_area_um2,6365.61
otoro_srg_eco_900,core_area_um2,27349.2
otoro_srg_eco_900,die_area_um2,29284.5
otoro_srg_eco_900,excepted_endpoints,671
otoro_srg_eco_900,exceptions,10
otoro_srg_eco_900,hold_slack_ns,0.007616
otoro_srg_eco_900,max_delays_ns,1.111
otoro_srg_eco_900,period_ns,1.111
otoro_srg_eco_900,power_mw,86.0824
otoro_srg_eco_900,setup_slack_ns,0.029967
otoro_srg_eco_900,synth_cells,29648
otoro_srg_eco_900,timed_endpoints,44063
otoro_srg_eco_900,wire_length_um,373796
