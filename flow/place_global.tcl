source [file join [file dirname [info script]] platform.tcl]

open_stage $::env(LAYOUT_DIR)/3_1_spares.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# FIXED OBJECTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

check_macros

# GLOBAL PLACEMENT
# The timing-driven placement keeps none of its repairs. It buffered and sized the
# netlist while the cells still overlapped (777 um2 in release 1.2), and detailed
# placement repairs again on settled places anyway.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(LAYOUT_DIR)/4_place_global.odb
