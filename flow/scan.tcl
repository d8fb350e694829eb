# CLOCK OF A SCAN FLOP
# A spare flop's gate has its enable tied low, so the timer sees no clock behind it
# outside shift mode, and the flop takes the clock of the gate's own clock pin.
proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {![llength $clocks] && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set clocks [get_property [get_pins [[$driver getInst] getName]/CLK] clocks]
  }
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# Chains run as loops from the west edge, east along the lower half of their band and back along the upper half.
proc loop_halves {entries} {
  set by_height [lsort -integer -index 2 $entries]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  return [list $outward $homeward]
}

proc loop_order {entries} {
  return [concat {*}[loop_halves $entries]]
}

# CHAIN END CHECK
# A chain must not end on the first stage of a synchronizer, whose D comes from another
# clock alone. Registers that also take a word from the other clock, qualified by a
# synchronized request, have their clock in the cone too and may end a chain.
proc is_sync_first_stage {inst} {
  set own [flop_clock $inst]
  set other 0
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    foreach clock [get_property $start clocks] {
      if {[get_name $clock] eq $own} {
        return 0
      }
      set other 1
    }
  }
  return $other
}

# The cell nearest the end that is not a first stage moves to the end.
proc move_off_sync_end {order} {
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    if {![is_sync_first_stage $inst]} {
      return [concat [lreplace $order $position $position] [list $inst]]
    }
  }
  error "every cell of a chain is the first stage of a synchronizer"
}

# CHAIN NETS
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, through buffers or not. The tie is cut where it meets the chain, and a tie cell left without loads is removed.
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set sink $bterm
  set tie_net [$bterm getNet]
  while {$tie_net ne "NULL"} {
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set inputs [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set sink [lindex $inputs 0]
    set tie_net [$sink getNet]
  }
  if {$tie_net ne "NULL"} {
    $sink disconnect
    set tie_driver [$tie_net getFirstOutput]
    if {$tie_driver ne "NULL" && [string match TIE* [[[$tie_driver getInst] getMaster] getName]]
        && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  if {$sink eq $bterm} {
    $bterm connect $net
  } else {
    $sink connect $net
  }
}

