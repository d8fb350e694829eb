source [file join [file dirname [info script]] platform.tcl]

# Setup is timed at the slow corner and hold at both. Each corner has a separate mode,
# because the derates of the SDC apply to a whole mode. The fast corner is then timed as
# sign-off times it, without the aging of the slow corner, which otherwise added hold
# buffers on paths that met hold there.
proc read_corner_libraries {} {
  global platform_dir cell_flavours tag_macro data_macro corner_libraries
  set corner_libraries {}
  foreach {corner code} {slow SS fast FF} {
    set files {}
    foreach flavour $cell_flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${code}_nldm_2*.lib*]]
      }
    }
    foreach file $files {
      read_liberty $file
    }
    dict set corner_libraries $corner $files
  }

  # The memories have a typical view only, which serves both corners.
  foreach macro [list $tag_macro $data_macro] {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
    foreach corner {slow fast} {
      dict lappend corner_libraries $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Reads the SDC into MODE for the slow corner and into MODE_fast for the fast one.
# sdc_mode, where given, sets SIGNOFF_MODE, and without it the SDC gives its flow mode.
proc read_mode_constraints {mode {sdc_mode ""}} {
  set prefix [expr {$mode eq "flow" ? "" : "${mode}_"}]
  foreach {suffix role} {{} slow _fast fast} {
    if {$sdc_mode ne ""} {
      set ::env(SIGNOFF_MODE) $sdc_mode
    }
    set ::env(SIGNOFF_ROLE) $role
    set ::reading_scene $prefix$role
    rename ::set_output_delay ::router_output_delay
    rename ::scene_output_delay ::set_output_delay
    set failed [catch {read_sdc -mode $mode$suffix $::env(SDC)} message options]
    rename ::set_output_delay ::scene_output_delay
    rename ::router_output_delay ::set_output_delay
    unset -nocomplain ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE) ::reading_scene
    if {$failed} {
      return -options $options $message
    }
  }
}

# OUTPUT BUDGETS
# The router's timer takes the clock at an output budget's reference pin from its early
# side, with reconvergence credit, where sign-off takes the side of the data, late for
# setup and early for hold. That read the outputs up to 45 ps short of sign-off, and
# repair then mended paths that sign-off finds in hand. Once the scene of the mode
# being read exists, each such budget is set against the clock edge less the reference
# pin's arrival on the side that it bounds, at that scene's corner. Until then the
# budget keeps its reference pin, and each stage reads the constraints again before
# it repairs.
proc scene_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {$at < 0 || $::reading_scene ni $scenes} {
    return [router_output_delay {*}$args]
  }
  if {"-clock_fall" in $args} {
    error "an output budget with -reference_pin and -clock_fall is not read as sign-off reads it"
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
  if {[llength $sides] != 1} {
    error "an output budget with -reference_pin must give exactly one of -max and -min"
  }
  set side [lindex $sides 0]
  set at [lsearch -exact $args -$side]
  set delay [lindex $args $at+1]
  set arrival [scene_clock_arrival $pin $::reading_scene $side]
  router_output_delay {*}[lreplace $args $at+1 $at+1 [expr {$delay - $arrival}]]
}

# Early (min) or late (max) arrival of the rising clock edge at a register clock pin
proc scene_clock_arrival {pin scene side} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

proc define_mode_scenes {mode prefix} {
  global corner_libraries
  define_scene ${prefix}slow -mode $mode -liberty [dict get $corner_libraries slow]
  define_scene ${prefix}fast -mode ${mode}_fast -liberty [dict get $corner_libraries fast]
}

# The mode flow has the functional clocks, with scan_en free.
proc open_corners {checkpoint} {
  read_corner_libraries
  read_db $checkpoint
  read_mode_constraints flow
  define_mode_scenes flow ""
  set_mode flow
  set_wire_parasitics
}

# Shift mode joins the flow mode at both corners once the tree is built. Both clocks then
# come from the tester with one waveform, and the hold of the paths between them counts.
proc add_shift_mode {} {
  read_mode_constraints shift shift
  define_mode_scenes shift shift_
  set_mode flow
}

# The port budgets count from the register nearest the mean clock arrival, which
# sign-off picks once its parasitics are read. Each stage reads the constraints again
# after its own parasitics, so that the budgets it repairs against are sign-off's.
proc reread_constraints {} {
  read_mode_constraints flow
  read_mode_constraints shift shift
  set_mode flow
}

# Clock nets above the leaves reach no register or macro clock pin. A net into clock gates
# alone is one of them, although the router counts the clock pin of a gate as a leaf.
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Puts a buffer between a clock net and all its loads, and returns the new net.
proc insert_clock_buffer {upstream master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  # A net may not share its instance's name, or the written netlist cannot be read back.
  set downstream [odb::dbNet_create $block ${name}_out]
  $downstream setSigType CLOCK
  foreach load [$upstream getITerms] {
    if {![$load isOutputSignal]} {
      $load connect $downstream
    }
  }
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $downstream
  return $downstream
}

# Master and place of every cell, to tell afterwards which ones a repair changed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Takes the wires off each signal net of the given cells, so that an incremental route
# lays them again, and returns the number of nets.
proc destroy_wires {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Register clock pins of one clock and kind (registers or macros), clock gates left out.
# The spare flops are left out too, because their gates hold them outside shift mode.
proc clock_sinks {clock kind} {
  global spare_prefix
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_name] || [string match fakeram* $cell_name] != ($kind eq "macros")
        || [string match ${spare_prefix}_* [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# HOLD REPAIR
# Hold repair may use the kit's hold buffers, which the don't-use list bars from every
# other step (settings: hold_cells). The slow corner's hold uncertainty is raised by
# hold_extra_slow for the call only, because sign-off asks more hold slack at SS than
# at FF. Afterwards a hold buffer that drives more than one pin, a pin that is not a
# register's data pin or another hold cell, or a memory pin, becomes a BUFx2.
proc repair_hold {margin} {
  global hold_cells hold_extra_slow
  foreach mode {flow shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {10.0 + $hold_extra_slow}] [get_clocks {core_clk fab_clk}]
  }
  set_mode flow
  set hold_lib_cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  unset_dont_use $hold_lib_cells
  repair_hold_ends $margin
  set_dont_use $hold_lib_cells

  # The swapped cells are faster, so the ends behind them are repaired again without
  # hold buffers. That repair may hang a heavier buffer on a hold cell, so the swap and
  # the repair are repeated until no hold cell drives more than a light load.
  set swapped [swap_heavy_hold_cells]
  for {set round 0} {$swapped && $round < 4} {incr round} {
    repair_hold_ends $margin
    set swapped [swap_heavy_hold_cells]
  }
  if {$swapped} {
    error "hold cells still drive more than a light load after four rounds of hold repair"
  }

  # The SDC's hold uncertainty of 10 ps is restored.
  foreach mode {flow shift} {
    set_mode $mode
    set_clock_uncertainty -hold 10.0 [get_clocks {core_clk fab_clk}]
  }
  set_mode flow
}

# Each hold cell that drives more than a light load becomes the fallback buffer.
# Returns how many were swapped.
proc swap_heavy_hold_cells {} {
  global hold_cells hold_cell_fallback
  set fallback [[ord::get_db] findMaster $hold_cell_fallback]
  set kept 0
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $hold_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    if {[hold_cell_load_ok $inst]} {
      incr kept
    } else {
      $inst swapMaster $fallback
      incr swapped
    }
  }
  puts "Hold cells after repair: $kept on light loads, $swapped swapped to $hold_cell_fallback"
  return $swapped
}

# A light load is one register data pin or the input of another hold or delay buffer.
proc hold_cell_load_ok {inst} {
  global hold_cells hold_cell_fallback
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[$master isSequential]} {
    return [expr {[[$load getMTerm] getName] in {D SI}}]
  }
  return [expr {[lsearch -exact $hold_cells $name] >= 0 || $name eq $hold_cell_fallback}]
}
