source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners $::env(BACKEND_DIR)/7_2_restitch.odb
add_shift_mode
set_dont_use $dont_use_cells
estimate_parasitics -placement
reread_constraints

# TIMING REPAIR
# Hold is repaired in both modes at both corners with 5 ps in hand for routing.
repair_design
repair_timing -setup -setup_margin 10
repair_hold $hold_margin_tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement
reread_constraints

# CLOCK LAYERS
# The range is given again at routing, which is where the router reads it.
set trunks [clock_trunk_nets]
set_routing_layers -signal $signal_layers -clock M6-M7
assign_net_layers M6-M7 $trunks
puts "Clock nets above the leaves: [llength $trunks], routed on M6 and M7"

# REPORTS
set reports $::env(BACKEND_DIR)/reports
file mkdir $reports

# Latency and slew at the register and macro clock pins at the slow corner
set summary [open $reports/cts_clock.rpt w]
foreach clock {core_clk fab_clk} {
  foreach kind {registers macros} {
    set pins [clock_sinks $clock $kind]
    if {![llength $pins]} {
      continue
    }
    set latencies {}
    set worst_slew 0.0
    foreach pin $pins {
      lappend latencies [get_property $pin arrival_max_rise]
      foreach edge {slew_max_rise slew_max_fall} {
        set worst_slew [expr {max($worst_slew, [get_property $pin $edge])}]
      }
    }
    puts $summary [format "%-8s %-9s %5d pins  latency %.1f to %.1f ps, mean %.1f ps  slew up to %.1f ps" \
      $clock $kind [llength $pins] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [mean_latency $pins] $worst_slew]
  }
}
close $summary
puts [exec cat $reports/cts_clock.rpt]
report_cts -out_file $reports/cts.rpt
report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/cts_timing.rpt
report_tns -max -digits 1 >> $reports/cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/cts_timing.rpt
report_tns -min -digits 1 >> $reports/cts_timing.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_scene_delay_checks $scene $reports/cts_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_paths.rpt
puts [exec cat $reports/cts_timing.rpt]

write_db $::env(BACKEND_DIR)/7_cts.odb
