source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners $::env(ECO_START)
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
assign_net_layers M6-M7 [clock_trunk_nets]

set block [ord::get_db_block]
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

# PARASITICS
set extraction_rules $platform_dir/rcx_patterns.rules

proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach scene {slow fast shift_slow shift_fast} {
    report_scene_delay_checks $scene $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  puts [exec cat $file]
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
timing_summary $reports/start.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/worst_start.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/worst_start.rpt
report_checks -path_delay max -to [get_pins {u_conflict.wbb_ready_q$_SDFF_PP0_/D}] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/wbb_ready_before.rpt

# NETS OF THE CHANGE
# A register is read at its inverted output.
proc register_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is missing"
  }
  return [[$inst findITerm QN] getNet]
}

set before [cell_places]
set flop [$block findInst {u_conflict.wbb_ready_q$_SDFF_PP0_}]
set ready_next [[$flop findITerm D] getNet]
set last [[$ready_next getFirstOutput] getInst]
set last_name [$last getName]
set last_master [[$last getMaster] getName]
if {![regexp {^NOR2x1_ASAP7_75t_(L|SL)$} $last_master -> flavour]} {
  error "the ready register's next value comes from $last_master, not from a two-input NOR"
}

# GATES OF THE CHANGE
# The ready register's next value is NOR(A, B). It becomes NOR(A, B, held), where held
# is high while the skid register holds an eviction beat. The NOR3 takes the NOR2's
# place, because this path has the least slack of the change, and the new NOR2 sits by
# the skid register, whose outputs have a whole cycle.
set input_a [[$last findITerm A] getNet]
set input_b [[$last findITerm B] getNet]
lassign [$last getLocation] last_x last_y
odb::dbInst_destroy $last

set held [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L] eco_evict_held]
set held_net [odb::dbNet_create $block eco_evict_held_net]
[$held findITerm A] connect [register_net {u_dirty.skid_valid$_SDFF_PP0_}]
[$held findITerm B] connect [register_net {u_dirty.skid_kind$_DFFE_PP_}]
[$held findITerm Y] connect $held_net

set next [odb::dbInst_create $block [[ord::get_db] findMaster NOR3x1_ASAP7_75t_$flavour] eco_wbb_ready_next]
[$next findITerm A] connect $input_a
[$next findITerm B] connect $input_b
[$next findITerm C] connect $held_net
[$next findITerm Y] connect $ready_next
$next setLocation $last_x $last_y
$next setPlacementStatus PLACED

set added [list $next $held]
puts "ECO: $last_name ($last_master) replaced by [$next getName], [$held getName] added"

# PLACEMENT OF THE NEW CELLS
# The held gate starts between the two skid flops. Legalization then moves only the
# new cells, with every other cell locked.
set x 0
set y 0
foreach name {u_dirty.skid_valid$_SDFF_PP0_ u_dirty.skid_kind$_DFFE_PP_} {
  set box [[$block findInst $name] getBBox]
  incr x [expr {[$box xMin] / 2}]
  incr y [expr {[$box yMin] / 2}]
}
$held setLocation $x $y
$held setPlacementStatus PLACED

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# REPAIR
# The new nets are timed on estimates until they are routed. Buffers and resized
# cells from the repair are legalized with the start cells still locked.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin -0.1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set changed [changed_cells $before]
puts "Cells placed: [llength $changed], nets routed again: [destroy_wires $changed]"
global_route -end_incremental

# ROUTING
set fillers {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1
check_antennas

write_db $out/10_eco.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
timing_summary $reports/after.rpt
report_checks -path_delay max -to [get_pins {u_conflict.wbb_ready_q$_SDFF_PP0_/D}] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $reports/wbb_ready_after.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/worst_after.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/worst_after.rpt
