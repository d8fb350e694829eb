source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners $::env(BACKEND_DIR)/9_route.odb
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock M6-M7
assign_net_layers M6-M7 [clock_trunk_nets]

set block [ord::get_db_block]
set reports $::env(BACKEND_DIR)/reports
file mkdir $reports

# PARASITICS
# The SPEF that sign-off extracted from this database is read where ECO_SPEF_DIR names it
# (SS.spef and FF.spef). Otherwise the routed wires are extracted here with the rules of the kit.
set extraction_rules $platform_dir/rcx_patterns.rules
proc annotate_parasitics {} {
  global extraction_rules
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach {scene file} {slow SS fast FF shift_slow SS shift_fast FF} {
      read_spef -corner $scene $::env(ECO_SPEF_DIR)/$file.spef
    }
  } else {
    extract_parasitics -ext_model_file $extraction_rules -for_timing
  }
}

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

annotate_parasitics
reread_constraints
timing_summary $reports/eco_before.rpt

# REPAIR ON EXTRACTED WIRES
set before [cell_places]
remove_fillers
global_route -start_incremental

# scan_mode is constant in every mode, so the layout reads the slews of its buffer
# tree from an ideal start (43 ps on a 60 um net where sign-off read 102 ps). Every
# BUFx2 of that tree becomes a BUFx4.
set strong_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pending [list [[$block findBTerm scan_mode] getNet]]
set resized 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      $inst swapMaster $strong_buffer
      incr resized
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "Buffers of the scan_mode tree made BUFx4: $resized"

repair_design_with_case_ports
repair_timing -setup -setup_margin $setup_margin_routed

# Area is given back on paths that keep more than recover_margin_routed, and setup is
# repaired again for what the recovery took.
repair_timing -recover_power 100 -setup_margin $recover_margin_routed
repair_timing -setup -setup_margin $setup_margin_routed

repair_hold $hold_margin_routed

# Cells that repair left alone are locked, so that legalization moves only new, resized
# and moved ones and the routed neighbourhood stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [changed_cells $before]
puts "Cells added, resized or moved: [llength $changed], nets routed again: [destroy_wires $changed]"
global_route -end_incremental

# DETAILED ROUTE
set fillers {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
file delete -force $reports/eco_drc.rpt
# M1 holds the cell pins alone. A router jog on M1 between two accesses of one pin
# covered the pin's V0 and broke V0.M1.AUX.3, which no stock block breaks.
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1
check_antennas

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(BACKEND_DIR)/10_eco.odb
write_def $::env(BACKEND_DIR)/final.def
write_verilog $::env(BACKEND_DIR)/final.v

annotate_parasitics
reread_constraints
timing_summary $reports/eco_after.rpt
