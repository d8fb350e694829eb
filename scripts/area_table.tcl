source [file join [file dirname [info script]] .. flow platform.tcl]

proc require_file {path} {
  if {$path eq ""} {
    error "no file given"
  }
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# UNITS
# A unit is the top-level instance of the RTL, with the generate scope in front of it
# where there is one (g_way[0].u_way), and one level deeper under u_dirty.
set deep_units {u_dirty}

proc name_unit {name} {
  global deep_units
  set scopes [lrange [split [plain_name $name] .] 0 end-1]
  if {![llength $scopes]} {
    return ""
  }
  set unit [lindex $scopes 0]
  set next [lindex $scopes 1]
  if {[llength $scopes] > 1 && ([string match g_* $unit] || ($unit in $deep_units && [string match u_* $next]))} {
    append unit .$next
  }
  return $unit
}

# A cell without a hierarchical name belongs to the unit of the cells that it drives,
# by the most pins, through other such cells. One that drives only ports or nothing,
# or as many pins of two units, belongs to the unit of its drivers.
proc load_unit {inst} {
  global unit_of
  set name [$inst getName]
  if {[info exists unit_of($name)]} {
    return $unit_of($name)
  }
  set unit [name_unit $name]
  if {$unit ne ""} {
    return [set unit_of($name) $unit]
  }
  set unit_of($name) ""
  set votes {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set other [load_unit [$load getInst]]
        if {$other ne ""} {
          dict incr votes $other
        }
      }
    }
  }
  return [set unit_of($name) [majority $votes]]
}

proc driver_unit {inst} {
  global unit_of driver_seen
  set name [$inst getName]
  if {[load_unit $inst] ne "" || [info exists driver_seen($name)]} {
    return $unit_of($name)
  }
  set driver_seen($name) 1
  set votes {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set other [driver_unit [$driver getInst]]
        if {$other ne ""} {
          dict incr votes $other
        }
      }
    }
  }
  return [set unit_of($name) [majority $votes]]
}

# The unit with the most votes, or none where two or more share the most
proc majority {votes} {
  set best ""
  set most 0
  dict for {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    } elseif {$count == $most} {
      set best ""
    }
  }
  return $best
}

# Fillers and decaps are spacers in the kit's LEF, and taps and endcaps well taps.
proc cell_kind {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_SPACER"} {
    return filler
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  return cell
}

# CELL LIST
# One row a cell: name, master, area from the LEF size in um2, kind (cell, tap or
# macro), and flags for registers, buffers and inverters, cells on a port net, cells
# that drive a clock net and the hold repair's masters, then the unit. Fillers are
# left out.
proc open_cells {path} {
  require_file $path
  if {[string match *.v $path]} {
    read_cell_layouts
    read_cell_libraries
    read_verilog $path
    link_design $::env(TOP)
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $path"
  }
  return $block
}

proc write_cells {block path} {
  global hold_cells unit_of
  interp recursionlimit {} 10000
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind eq "filler"} {
      continue
    }
    set port 0
    set clock 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set port 1
      }
      if {[$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set master_name [$master getName]
    lappend rows [list $inst [plain_name [$inst getName]] $master_name \
      [format %.6f [expr {[$master getWidth] * [$master getHeight] / $scale}]] $kind \
      [expr {[$master isSequential] ? 1 : 0}] [regexp {^(BUF|INV|CKINV|HB)} $master_name] $port $clock \
      [expr {$master_name in $hold_cells}]]
  }

  array unset unit_of
  foreach row $rows {
    load_unit [lindex $row 0]
  }
  set output [open $path w]
  puts $output [join {name master area_um2 kind register buffer port clock hold_master unit} \t]
  foreach row $rows {
    set unit [driver_unit [lindex $row 0]]
    if {[lindex $row 4] eq "tap"} {
      set unit taps
    } elseif {$unit eq ""} {
      set unit top
    }
    puts $output [join [concat [lrange $row 1 end] [list $unit]] \t]
  }
  close $output
  puts "REPORT [llength $rows] cells of [$block getName] written to $path"
}

# DEF AREA
# Standard cells and taps by kind, counted as the DEF holds them
proc write_def_area {def path} {
  require_file $def
  read_cell_layouts
  read_def $def
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set totals {cell {0 0.0} tap {0 0.0} macro {0 0.0} filler {0 0.0}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    lassign [dict get $totals $kind] count area
    dict set totals $kind [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / $scale}]]
  }
  set output [open $path w]
  puts $output "kind\tcells\tarea_um2"
  dict for {kind entry} $totals {
    puts $output [format "%s\t%d\t%.6f" $kind {*}$entry]
  }
  close $output
  puts "REPORT cell area of $def written to $path"
}

# SIGN-OFF TIMING
# The routed database at SS in func mode, on sign-off's parasitics, with propagated
# clocks. The SDC is read once the parasitics are in, because its port budgets count
# from the clock arrival at the registers, and the parasitics once more after it,
# because a load that the SDC sets on a port net reaches the timer only then.
proc open_signoff_timing {database signoff} {
  set spef [require_file $signoff/parasitics/SS.spef]
  set references [signoff_references [require_file $signoff/timing/func/SS/sta.tsv]]

  set ::clock_tree_built 1
  read_cell_libraries
  read_db [require_file $database]
  set_cmd_units -time ps
  read_spef $spef

  # The port budgets count from the register nearest the mean clock arrival. In the
  # router the SDC's helper also counts the memory clock pins, and the two timers
  # differ by about 0.1 ps in arrival, while some 70 registers lie within 0.1 ps of
  # the mean. The router then takes another register, whose late arrival can lie
  # 1 ps away, so the budgets count from the register that sign-off's record names.
  set ::signoff_references $references
  set ::router_references {}
  trace add execution source leave keep_signoff_references
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) slow
  set ::reference_arrivals {}
  rename ::set_output_delay ::router_output_delay
  rename ::signoff_output_delay ::set_output_delay
  read_sdc $::env(SDC)
  rename ::set_output_delay ::signoff_output_delay
  rename ::router_output_delay ::set_output_delay
  trace remove execution source leave keep_signoff_references
  if {[info commands ::router_mean_arrival] ne ""} {
    rename ::at_mean_arrival {}
    rename ::router_mean_arrival ::at_mean_arrival
  }
  dict for {clock pin} $references {
    if {![dict exists $::router_references $clock]} {
      error "the SDC took no reference register for $clock"
    }
  }

  set_propagated_clock [all_clocks]
  read_spef $spef
  dict for {key arrival} $::reference_arrivals {
    lassign $key pin side
    if {abs([reference_arrival $pin $side] - $arrival) > 0.01} {
      error "the clock arrival at [get_full_name $pin] moved after the output budgets were set"
    }
  }
  return [dict create references $references router $::router_references]
}

# OUTPUT BUDGETS
# Sign-off's timer takes the clock at an output budget's reference pin from the
# same side as the data, late for setup and early for hold, with no reconvergence
# credit. The router takes the other side with the credit, which put output ports
# up to 45 ps under sign-off's slack. Each such budget is therefore set against the
# clock edge, less the reference pin's arrival on the side that it bounds.
proc signoff_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [router_output_delay {*}$args]
  }
  if {"-clock_fall" in $args} {
    error "an output budget with -reference_pin and -clock_fall is not read as sign-off reads it"
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $args} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set args [lsearch -all -inline -not -regexp $args {^-(max|min)$}]
  set delay [lindex $args end-1]
  foreach side $sides {
    set arrival [reference_arrival $pin $side]
    dict set ::reference_arrivals [list $pin $side] $arrival
    router_output_delay -$side {*}[lreplace $args end-1 end-1 [expr {$delay - $arrival}]]
  }
}

# Rise arrival of the clock at a register clock pin, from the clock's rising edge
proc reference_arrival {pin side} {
  set clock [lindex [get_property $pin clocks] 0]
  return [expr {[get_property $pin arrival_${side}_rise] - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

# Reference register of each clock, from sign-off's timing record of SS in func mode
proc signoff_references {record} {
  set references {}
  set stream [open $record]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference" && [llength $fields] == 4} {
      dict set references [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $stream
  if {![dict size $references]} {
    error "$record names no reference register"
  }
  return $references
}

proc keep_signoff_references {args} {
  if {[info commands ::at_mean_arrival] eq "" || [info commands ::router_mean_arrival] ne ""} {
    return
  }
  rename ::at_mean_arrival ::router_mean_arrival
  proc ::at_mean_arrival {clock} {
    set chosen [::router_mean_arrival $clock]
    set at [lsearch -exact $chosen -reference_pin]
    if {$at < 0 || ![dict exists $::signoff_references $clock]} {
      error "no reference register for $clock"
    }
    dict set ::router_references $clock [get_full_name [lindex $chosen $at+1]]
    return [list -clock $clock -reference_pin [get_pins [dict get $::signoff_references $clock]]]
  }
}

# Worst setup slack of each cell, in ps, over all its pins, or "untimed"
proc write_slacks {path timing} {
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
      dict set worst $cell $slack
    }
  }
  set output [open $path w]
  puts $output "name\tsetup_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    set slack untimed
    if {[dict exists $worst $name]} {
      set slack [format %.4f [dict get $worst $name]]
    }
    puts $output "$name\t$slack"
  }
  close $output

  set summary [open [file rootname $path].txt w]
  puts $summary "worst_setup_ps\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  dict for {clock pin} [dict get $timing references] {
    puts $summary "reference\t$clock\t$pin\t[dict get $timing router $clock]"
  }
  close $summary
  puts "REPORT worst setup slack of each cell written to $path"
}

# JOBS
if {![info exists area_procs_only]} {
  foreach name {AREA_JOB AREA_INPUT AREA_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  switch $::env(AREA_JOB) {
    cells {
      write_cells [open_cells $::env(AREA_INPUT)] $::env(AREA_OUTPUT)
    }
    def {
      write_def_area $::env(AREA_INPUT) $::env(AREA_OUTPUT)
    }
    slack {
      if {![info exists ::env(AREA_SIGNOFF_DIR)] || $::env(AREA_SIGNOFF_DIR) eq ""} {
        error "AREA_SIGNOFF_DIR is not set"
      }
      write_slacks $::env(AREA_OUTPUT) [open_signoff_timing $::env(AREA_INPUT) $::env(AREA_SIGNOFF_DIR)]
    }
    default {
      error "unknown AREA_JOB $::env(AREA_JOB)"
    }
  }
}
