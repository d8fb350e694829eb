source [file join [file dirname [info script]] backend.tcl]

open_corners $::env(LAYOUT_DIR)/6_place_detail.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# MEMORY CLOCK PINS
# The tree builder would give the macros a separate tree, clocked well ahead of the
# registers. Their pins are taken off now and hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  $pin disconnect
}

# EARLY GROUPS
# The data return input stage and skid register, and the D2H Data output entries, get
# sub-trees of their own on early taps (below), so the tree builder does not see them.
set early_registers {}
foreach {group patterns advance} $early_groups {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {![llength $registers]} {
    error "no register matches the early group $group ($patterns)"
  }
  foreach register $registers {
    [$register findITerm CLK] disconnect
  }
  dict set early_registers $group $registers
}

# CORE CLOCK SPINE
# core_clk enters on the west edge. A row of buffers on the pin's height carries it to a
# root at the middle of the core, so that the spine is common to every register path.
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
set spine_pitch 60.0
set port [$block findBTerm core_clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set spine_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set spine_start [microns [$core xMin]]
set root_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set spine_count [expr {int(ceil(($root_x - $spine_start) / $spine_pitch))}]
set spine_step [expr {($root_x - $spine_start) / $spine_count}]

set upstream [$port getNet]
$upstream setSigType CLOCK
set spine_buffers {}
for {set index 1} {$index <= $spine_count} {incr index} {
  set x [expr {$spine_start + $index * $spine_step - [microns [$spine_master getWidth]] / 2}]
  set upstream [insert_clock_buffer $upstream $spine_master clock_spine_$index $x $spine_y]
  lappend spine_buffers [$block findInst clock_spine_$index]
}
set root_net $upstream
puts [format "Spine of %d buffers at y %.2f um, root at x %.2f um" $spine_count $spine_y $root_x]

# The spine is kept as dont_touch and the tree is built below it, because the tree builder replaces clock buffers it finds.
foreach buffer $spine_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# CLOCK TREES
# Clock wire estimates use M5, which lies between the trunks on M6 and M7 and the leaves below.
# The tree nets get no non-default rule, because timing repair after the tree can stop on ruled nets.
# The builder's slew bound sits 25 ps under the 60 ps limit, because the macro clock
# buffers load its nets afterwards and routing over the M8 grid's stacks added up to 20 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_slew 35 \
  -max_skew 25 \
  -apply_ndr none
report_cts

# TREE TAPS
# A tap is the lowest net above a leaf of the built tree from which the clock pins that
# a buffer feeds arrive ahead of the other registers by their advance at the fast
# corner, where hold is decided, without going further ahead at the slow corner than
# its limit there. The slow corner's advance is two to three times the fast one's,
# because the wire from the tap to a group's own root does not slow with the cells. One
# level of the tree is 15 to 40 ps, so delay buffers between the tap and the buffer
# then bring the arrival back within both.
proc fast_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc slow_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers outside the early groups, which the taps are measured
# against, because the groups' own moves would shift a mean of all
proc other_pins {} {
  global early_registers other_pin_list
  if {[info exists other_pin_list]} {
    return $other_pin_list
  }
  set group_pins {}
  dict for {group registers} $early_registers {
    foreach register $registers {
      dict set group_pins [$register getName] 1
    }
  }
  set pins {}
  foreach pin [clock_sinks core_clk registers] {
    if {![dict exists $group_pins [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  set other_pin_list $pins
  return $pins
}

# Advance of the pins at the fast and the slow corner, and the worst setup slack at the
# slow corner into the data pins where given
proc tap_figures {pins data_pins} {
  set others [other_pins]
  set fast [expr {[fast_arrival $others] - [fast_arrival $pins]}]
  set slow [expr {[slow_arrival $others] - [slow_arrival $pins]}]
  set setup 1e9
  if {[llength $data_pins]} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $data_pins -group_path_count 1] 0]
    if {$path ne ""} {
      set setup [get_property $path slack]
    }
  }
  return [list $fast $slow $setup]
}

# Worst slew at SS on the inputs of a tap buffer and its delay buffers
proc tap_slew {buffer} {
  set worst 0.0
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  foreach inst [list [$buffer getName] {*}[lsearch -all -inline $names clock_delay_[$buffer getName]_*] \
      {*}[lsearch -all -inline $names clock_feed_[$buffer getName]_*]] {
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property [get_pins $inst/A] $edge])}]
    }
  }
  return $worst
}

proc connect_tap {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
}

# A tap whose driver stands further than tap_feed_distance from the buffer feeds it
# through a row of strong buffers from beside the driver, one for each such distance
# or part of it.
# The tree net then carries one small pin more, and no long wire, which would slow its
# other loads and break the clock slew limit.
proc feed_tap {buffer net} {
  global tap_feed_buffer tap_feed_distance
  set block [ord::get_db_block]
  set prefix clock_feed_[$buffer getName]
  foreach feed [$block getInsts] {
    if {![string match ${prefix}_* [$feed getName]]} {
      continue
    }
    set output [[$feed findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
      }
    }
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $output
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  lassign [[$driver getInst] getLocation] x y
  lassign [$buffer getLocation] bx by
  set count [expr {int(ceil((abs($x - $bx) + abs($y - $by)) / double([dbu $tap_feed_distance])))}]
  if {$count < 2} {
    return $net
  }
  set master [[ord::get_db] findMaster $tap_feed_buffer]
  for {set index 0} {$index < $count} {incr index} {
    set feed [odb::dbInst_create $block $master ${prefix}_$index]
    $feed setLocation [expr {round($x + ($bx - $x) * double($index) / $count)}] [expr {round($y + ($by - $y) * double($index) / $count)}]
    $feed setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${index}_out]
    $output setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $output
    set net $output
  }
  return $net
}

# The limits are the advance at FF, the most advance at SS, and the least setup slack
# at SS into the data pins.
proc choose_tap {buffer net pins advance slow_limit {data_pins {}} {setup_floor -1e9}} {
  global tap_delay_buffer tap_tolerance tap_delay_limit
  set block [ord::get_db_block]
  set prefix clock_delay_[$buffer getName]

  # An earlier choice's delay buffers go first.
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }

  # The walk stops at the root of the built tree, because a branch on the spine
  # would slow every register below it.
  while {1} {
    connect_tap $buffer [feed_tap $buffer $net]
    lassign [tap_figures $pins {}] fast slow
    puts [format "  %s on %s: ahead by %.1f ps at FF and %.1f ps at SS, slew %.1f ps" [$buffer getName] [$net getName] $fast $slow [tap_slew $buffer]]
    if {$fast >= $advance - $tap_tolerance || $slow >= $slow_limit || $net eq $::root_net} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tap $net

  # Delay buffers stand beside the buffer that they feed.
  set master [[ord::get_db] findMaster $tap_delay_buffer]
  set net [[$buffer findITerm A] getNet]
  set delays {}
  while {[llength $delays] < $tap_delay_limit} {
    lassign [tap_figures $pins $data_pins] fast slow setup
    if {$fast <= $advance + $tap_tolerance && $slow <= $slow_limit && $setup >= $setup_floor} {
      break
    }
    set count [llength $delays]
    set delay [odb::dbInst_create $block $master ${prefix}_$count]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${prefix}_${count}_out]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    lappend delays $delay
    connect_tap $buffer $delayed
    set net $delayed
    lassign [tap_figures $pins $data_pins] fast slow setup
    puts [format "  %s with %d delay buffers: ahead by %.1f ps at FF and %.1f ps at SS, setup %.1f ps, slew %.1f ps" \
      [$buffer getName] [llength $delays] $fast $slow $setup [tap_slew $buffer]]
  }
  set count [llength $delays]
  return [list $tap $count {*}[tap_figures $pins $data_pins]]
}

# EARLY TAPS
# Each early group is clocked ahead of the mean register arrival by its advance: the
# input stage and skid register so that the pins into them need no hold padding, and
# the output entries by less, because their outputs leave on ports with the same 0 ps
# minimum delay. Each group gets a sub-tree of its own under one root buffer, so the
# built tree sees one load more, and its tap is the net above the tree leaf nearest the
# group that brings its mean arrival nearest the targets. The taps are chosen again once
# the macro buffers load the tree.
estimate_parasitics -placement

# Nets below the given roots, which belong to the early groups' own sub-trees
proc subtree_nets {roots} {
  set nets {}
  foreach root $roots {
    set pending [list [[$root findITerm Y] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      dict set nets [$net getName] 1
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

proc nearest_tree_leaf {x y excluded} {
  set nearest ""
  set best 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $excluded [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lassign [[$driver getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest [$driver getInst]
          set best $distance
        }
        break
      }
    }
  }
  return $nearest
}

set early_roots {}
set early_root_list {}
foreach {group patterns advance} $early_groups {
  set registers [dict get $early_registers $group]
  set x 0
  set y 0
  foreach register $registers {
    lassign [$register getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set root [odb::dbInst_create $block [$db findMaster $early_root_buffer] clock_${group}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_${group}_root_out]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach register $registers {
    [$register findITerm CLK] connect $net
  }
  lappend early_root_list $root
  [$root findITerm A] connect [[[nearest_tree_leaf $x $y [subtree_nets $early_root_list]] findITerm A] getNet]

  # The builder replaces the buffers it finds, so the root is kept as the spine is.
  set_dont_touch [get_cells [$root getName]]
  clock_tree_synthesis -clk_nets [$net getName] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew 35 \
    -max_skew 25 \
    -apply_ndr none
  unset_dont_touch [get_cells [$root getName]]
  dict set early_roots $group [list $root $advance]
}

# A tap also slows the tree below the net that it hangs on, so the choice is made
# again against the other registers' new mean until the advance holds.
proc choose_early_taps {} {
  global early_roots early_root_list early_registers tap_tolerance
  dict for {group entry} $early_roots {
    lassign $entry root limits
    lassign $limits advance slow_limit
    set pins {}
    foreach register [dict get $early_registers $group] {
      lappend pins [get_pins [$register getName]/CLK]
    }
    lassign [$root getLocation] x y
    set start [[[nearest_tree_leaf $x $y [subtree_nets $early_root_list]] findITerm A] getNet]
    for {set round 0} {$round < 3} {incr round} {
      lassign [choose_tap $root $start $pins $advance $slow_limit] tap delays fast slow
      puts [format "Early group %s: %d registers on tap %s with %d delay buffers, ahead by %.1f ps at FF (for %.1f) and %.1f ps at SS (at most %.1f), slew %.1f ps" \
        $group [llength $pins] [$tap getName] $delays $fast $advance $slow $slow_limit [tap_slew $root]]
      if {$slow <= $slow_limit + $tap_tolerance && $fast <= $advance + $tap_tolerance} {
        break
      }
    }
  }
}
choose_early_taps

# Buffers below the roots are the groups', and no macro takes them for a leaf.
set return_buffers {}
dict for {group entry} $early_roots {
  set root [lindex $entry 0]
  dict set return_buffers [$root getName] 1
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending below]
    foreach load [$below getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set return_buffers [$inst getName] 1
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}

# A macro's limit at SS is the setup slack into its data pins, which lose its advance.
proc choose_macro_tap {macro buffer start advance} {
  global macro_setup_floor
  set pin [get_pins [$macro getName]/clk]
  set data_pins [get_pins [$macro getName]/* -filter "direction == input && name != clk"]
  lassign [choose_tap $buffer $start [list $pin] $advance 1e9 $data_pins $macro_setup_floor] tap delays fast slow setup
  puts [format "Macro %s on tap %s with %d delay buffers, ahead by %.1f ps at FF (for %.1f) and %.1f ps at SS, setup into it %.1f ps, slew %.1f ps" \
    [$macro getName] [$tap getName] $delays $fast $advance $slow $setup [tap_slew $buffer]]
}
set macro_taps {}

# MEMORY CLOCK BUFFERS
# Each macro gets a separate buffer beside a leaf buffer of its original clock branch,
# fed from the same net. Of the leaves within reach of the pin, the one whose registers
# are clocked nearest the mean latency is taken, so that the macro's port paths see the
# same budget as the registers'. Its 25 fF then stay off the register leaves.
proc clock_leaf_buffers {net} {
  set leaves {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set deeper [clock_leaf_buffers $output]
    if {[llength $deeper]} {
      lappend leaves {*}$deeper
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

estimate_parasitics -placement
set target [mean_latency [clock_sinks core_clk registers]]
set reach [dbu 30.0]

# The macro buffers load the nets above the leaves, which the tree builder sized without
# them. Five BUFx12f on one such net took its slew to 69 ps after routing, so each macro
# takes a BUFx8, of a third of the input capacitance, and each macro buffer already on a
# leaf's net counts as 10 ps of latency offset against that leaf.
set leaf_buffers {}
set macro_parents {}
set macro_buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $macro_clocks {
  lassign $entry macro clock_net
  if {$clock_net eq "NULL"} {
    error "macro [$macro getName] had no clock"
  }
  if {$clock_net eq [$port getNet]} {
    set clock_net $root_net
  }
  if {![dict exists $leaf_buffers $clock_net]} {
    dict set leaf_buffers $clock_net [clock_leaf_buffers $clock_net]
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set chosen ""
  set best 0
  set best_score 0
  foreach leaf [dict get $leaf_buffers $clock_net] {
    if {[dict exists $return_buffers [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set parent [[[$leaf findITerm A] getNet] getName]
    set shared [expr {[dict exists $macro_parents $parent] ? [dict get $macro_parents $parent] : 0}]
    set offset [expr {abs([get_property [get_pins [$leaf getName]/Y] arrival_max_rise] - $target)}]
    set score [expr {$offset + 10.0 * $shared}]
    if {$chosen eq "" || $score < $best_score} {
      set chosen $leaf
      set best $offset
      set best_score $score
    }
  }
  # The group's own leaves may have taken every leaf near a data macro, so the
  # nearest leaf of the tree then serves.
  if {$chosen eq ""} {
    foreach leaf [dict get $leaf_buffers $clock_net] {
      if {[dict exists $return_buffers [$leaf getName]]} {
        continue
      }
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$chosen eq "" || $distance < $best_distance} {
        set chosen $leaf
        set best_distance $distance
        set best [expr {abs([get_property [get_pins [$leaf getName]/Y] arrival_max_rise] - $target)}]
      }
    }
  }
  if {$chosen eq ""} {
    error "no leaf buffer below [$clock_net getName] for macro [$macro getName]"
  }

  # The pins sit near the top of the macro row, so the buffer goes just above it, on
  # the tap that clocks the macro its advance ahead of the mean.
  set advance [dict get $macro_tap_advance [[$macro getMaster] getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro_$index]
  set buffer_y [expr {[[$macro getBBox] yMax] + [dbu $macro_halo_y]}]
  $buffer setLocation [expr {$pin_x - [$macro_buffer_master getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_macro_${index}_out]
  $net setSigType CLOCK
  dict incr macro_parents [[[$chosen findITerm A] getNet] getName]
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  lappend macro_taps [list $macro $buffer [[$chosen findITerm A] getNet] $advance]
  choose_macro_tap $macro $buffer [[$chosen findITerm A] getNet] $advance
  incr index
}

# SECOND LOOK AT THE TAPS
# Every tap loads the tree, so each is chosen again against the final tree, the
# macros first and the early groups, whose advance matters most, last.
foreach entry $macro_taps {
  choose_macro_tap {*}$entry
}
choose_early_taps

# PORT NETS
# The port nets stay as placement left them, because timing repair may hang logic
# straight on a port net and each port must connect to its buffer alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# SUPPLY PINS OF NEW CELLS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
estimate_parasitics -placement

# FABRIC CLOCK LATENCY
# In shift mode both clocks come from the tester, and the paths from fabric to core
# registers (chain 7, the register handshake, scan_en) are timed for hold. The small
# fabric tree is delayed by a chain of buffers at its pin to the core tree's mean latency.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set fab_port [$block findBTerm fab_clk]
set fab_box [[lindex [$fab_port getBPins] 0] getBBox]
set delay_x [expr {[microns [$core xMin]] + 1.0}]
set delay_y [microns [$fab_box yCenter]]
set core_mean [mean_latency [clock_sinks core_clk registers]]
set upstream [$fab_port getNet]
set delay_count 0
set gap [expr {$core_mean - [mean_latency [clock_sinks fab_clk registers]]}]

# Buffers are added while the gap exceeds half of what the last one took off.
set step 20.0
while {$gap > $step / 2} {
  incr delay_count
  if {$delay_count > 40} {
    error "fab_clk stays ahead of core_clk after 40 delay buffers"
  }
  set upstream [insert_clock_buffer $upstream $delay_master clock_delay_fab_$delay_count \
    [expr {$delay_x + $delay_count * 0.5}] $delay_y]
  estimate_parasitics -placement
  set remaining [expr {$core_mean - [mean_latency [clock_sinks fab_clk registers]]}]
  set step [expr {$gap - $remaining}]
  set gap $remaining
}
puts [format "fab_clk delayed by %d buffers: mean latency %.1f ps against %.1f ps for core_clk" \
  $delay_count [mean_latency [clock_sinks fab_clk registers]] $core_mean]

global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC moves the port budgets to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_mode_constraints flow
add_shift_mode
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(BACKEND_DIR)/7_1_tree.odb
