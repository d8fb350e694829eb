source [file join [file dirname [info script]] platform.tcl]

open_stage $::env(LAYOUT_DIR)/5_scan_stitch.odb
check_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
# Timing-driven placement leaves some inputs on a lone buffer among the loads, 60 um
# from a data return pin across the data macro's channel, and a timing model reads
# such a port wire 5 ps off the block. That buffer moves beside its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set buffer [$load getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) > [dbu 20.0]} {
    $buffer setLocation $x $y
    incr moved
  }
}
puts "Input buffers moved beside their pins: $moved"

# The port nets are kept as buffer_ports leaves them, because repair may otherwise hang
# logic straight on a port net beside its buffer. The clock ports stay free for the tree.
buffer_ports -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}

# Inputs that are constant in the flow mode (scan_mode) get their buffer here, because
# buffer_ports leaves them out and their loads would hang on the port net unrepaired.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name input_[regsub -all {[][]} [$bterm getName] _]
    puts "Port [$bterm getName]: $loads loads behind a buffer of its own"
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}

# ELECTRICAL REPAIR
# scan_mode is held by case analysis here, and its net still needs buffers for the shift mode.
repair_design_with_case_ports
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 0

# LEGALIZATION
# Slew is repaired once more after legalization, because it moves cells beside the macros by tens of microns.
detailed_placement
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LAYOUT_DIR)/6_place_detail.odb
write_def $::env(LAYOUT_DIR)/placed.def
write_verilog $::env(LAYOUT_DIR)/placed.v
