source [file join [file dirname [info script]] backend.tcl]

# The SDC measures the port budgets from the built tree.
set ::clock_tree_built 1
open_corners $::env(BACKEND_DIR)/7_cts.odb
add_shift_mode
set_dont_use $dont_use_cells

set reports $::env(BACKEND_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Signals use M2 to M7 with M1 for pin access, and clock nets above the leaves keep to
# M6 and M7. M8 and M9 belong to the supply grid.
set_routing_layers -signal $signal_layers -clock M6-M7
assign_net_layers M6-M7 [clock_trunk_nets]
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
if {$hold_margin_global_route ne ""} {
  repair_hold $hold_margin_global_route
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
reread_constraints

report_worst_slack -max -digits 1 > $reports/global_route_timing.rpt
report_tns -max -digits 1 >> $reports/global_route_timing.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_timing.rpt
report_tns -min -digits 1 >> $reports/global_route_timing.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_scene_delay_checks $scene $reports/global_route_timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/global_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/global_route_paths.rpt
puts [exec cat $reports/global_route_timing.rpt]
write_db $::env(BACKEND_DIR)/8_global_route.odb

# A layout that misses setup by more than 5% of the core period stops here for repair,
# because detailed routing takes most of the run. The SDC leaves its core period in core_period.
set setup_floor [expr {-0.05 * $::core_period}]
set worst [sta::worst_slack_cmd max]
if {[sta::time_sta_ui $worst] < $setup_floor} {
  error [format "setup slack %.1f ps after global route is below %.1f ps" [sta::time_sta_ui $worst] $setup_floor]
}

# ANTENNAS
# These find nothing here, because the LEF of the kit has no antenna rules. They stay for a kit that has them.
repair_antennas -ratio_margin 30
check_antennas

# FILLERS
# Fill goes in before detailed routing, so that the router sees the fillers' rails.
set fillers {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
# A call that ends with markers left is followed by another, which goes on from its wires.
set drc_report $reports/route_drc.rpt
for {set call 1} {$call <= 3} {incr call} {
  file delete -force $drc_report
  # M1 holds the cell pins alone. A router jog on M1 between two accesses of one pin
  # covered the pin's V0 and broke V0.M1.AUX.3, which no stock block breaks.
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set markers [llength [regexp -all -inline {violation type:} [exec cat $drc_report]]]
  }
  puts "Detailed route call $call: $markers markers left"
  if {$markers == 0} {
    break
  }
}
check_antennas

write_db $::env(BACKEND_DIR)/9_route.odb
write_def $::env(BACKEND_DIR)/route.def
