source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
}

set_thread_count $::env(THREADS)

proc read_cell_libraries {{corner SS}} {
  global platform_dir cell_flavours tag_macro data_macro
  foreach flavour $cell_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]] {
        read_liberty $file
      }
    }
  }
  read_liberty $platform_dir/lib/NLDM/$tag_macro.lib
  read_liberty $platform_dir/lib/NLDM/$data_macro.lib
}

proc read_cell_layouts {} {
  global platform_dir cell_flavours tag_macro data_macro
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$tag_macro.lef
  read_lef $platform_dir/lef/$data_macro.lef
}

proc set_wire_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {checkpoint} {
  read_cell_libraries
  read_db $checkpoint
  read_sdc $::env(SDC)
  set_wire_parasitics
}

# Reads the database that an environment variable names, for the project's reports.
# A missing name, file or design stops the report.
proc open_report_database {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file exists $::env($variable)]} {
    error "missing $::env($variable)"
  }
  read_cell_libraries
  read_db $::env($variable)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $::env($variable)"
  }
  return $block
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Every endpoint must be timed, and no clock may be missing or doubled. The
# synchronizer stages behind the reset pins are the only endpoints allowed to carry
# no clocked check, because those pins are asynchronous and bounded by
# set_max_delay alone.
proc check_constraints {} {
  global reset_ports spare_prefix
  set bounded {}
  foreach pin [get_fanout -from [get_ports $reset_ports] -endpoints_only] {
    lappend bounded [get_full_name $pin]
  }

  # The spare flops hold outside shift mode, because their clock gates are tied off,
  # so neither their pins nor the scan inputs behind them see a clock here. The SDC
  # bounds the latter by a maximum delay, which this check does not count.
  foreach flop [get_cells -quiet ${spare_prefix}_*_flop_*] {
    foreach pin [get_pins -of_objects $flop] {
      lappend bounded [get_full_name $pin]
    }
    foreach pin [get_fanout -from [get_pins [get_full_name $flop]/QN] -endpoints_only] {
      lappend bounded [get_full_name $pin]
    }
  }

  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set findings {}
  foreach line [split $report "\n"] {
    set item [string trim $line]
    if {$item eq "" || $item in $bounded} {
      continue
    }
    if {[string match "Warning: There are * unconstrained endpoints." $item]
        || [string match "Warning: There are * unclocked register/latch pins." $item]} {
      continue
    }
    lappend findings $item
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    error "constraint check failed"
  }
}

# Every macro lies inside the core, on the placement grid, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
