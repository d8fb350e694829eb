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

# SCAN ENABLE TREE
# scan_en reaches all 8,210 scan flops and clock gates, and repair buffered it about
# once for every eight pins, 16 levels deep. Its pins are split by place into
# clusters behind one buffer each, and the cluster buffers into groups behind a
# second level, so that repair has only the trunk and any slew misses left to mend.
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_place [lrange $sorted $half end] $size]]
}

proc drive_clusters {net pins size master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach cluster [split_by_place $pins $size] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]]] / [llength $cluster])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]]] / [llength $cluster])}]
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set cluster_net [odb::dbNet_create $block ${name}_out]
    foreach pin $cluster {
      [lindex $pin 0] connect $cluster_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $cluster_net
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

set scan_enable_port [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_buffer [[lindex [$scan_enable_port getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
set scan_enable_pins {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend scan_enable_pins [list $iterm $x $y]
  }
}
set scan_enable_leaves [drive_clusters $scan_enable_net $scan_enable_pins $scan_enable_cluster \
  $scan_enable_leaf_buffer scan_enable_leaf]
set scan_enable_trunks [drive_clusters $scan_enable_net $scan_enable_leaves $scan_enable_group \
  $scan_enable_trunk_buffer scan_enable_trunk]
puts "scan_en: [llength $scan_enable_pins] pins behind [llength $scan_enable_leaves] cluster buffers and [llength $scan_enable_trunks] trunk buffers"

# ELECTRICAL REPAIR
# scan_mode is held by case analysis here, and its net still needs buffers for the shift mode.
repair_design_with_case_ports
estimate_parasitics -placement

# TIMING REPAIR
# Area is given back on paths that keep more than recover_margin_placed in hand.
repair_timing -setup -setup_margin 0
repair_timing -recover_power 100 -setup_margin $recover_margin_placed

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
