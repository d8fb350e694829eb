source [file join [file dirname [info script]] .. flow platform.tcl]

# The data return group is that of the flow's early taps unless HOLD_RETURN_GROUP names another.
if {![info exists ::env(HOLD_RETURN_GROUP)] || $::env(HOLD_RETURN_GROUP) eq ""} {
  set patterns {}
  foreach {group group_patterns advance} $early_groups {
    lappend patterns {*}$group_patterns
  }
  set ::env(HOLD_RETURN_GROUP) $patterns
}
if {![info exists ::env(HOLD_CSV)] || $::env(HOLD_CSV) eq ""} {
  error "HOLD_CSV is not set"
}
set block [open_report_database HOLD_DATABASE]

# DATA RETURN GROUP
# A pattern that matches no register is taken for a misspelt one.
set return_group {}
foreach pattern $::env(HOLD_RETURN_GROUP) {
  set matched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      dict set return_group [$inst getName] 1
      incr matched
    }
  }
  if {!$matched} {
    error "no register matches $pattern of HOLD_RETURN_GROUP"
  }
}

# START AND END POINTS
# The tags of a net name the start points behind it and the end points ahead of it.
# Walks run through combinational cells and stop at ports, registers and macros.
proc merge {tags more} {
  return [lsort -unique [concat $tags $more]]
}

# The reset bypass of shift mode brings the reset ports and scan_mode into most cones.
# No hold check starts at them (a false path and a case analysis), so they count as
# other, and so does scan_en, whose tree reaches every register.
proc starts {net} {
  global start_tags return_group reset_ports
  set id [$net getId]
  if {[info exists start_tags($id)]} {
    return $start_tags($id)
  }
  set start_tags($id) {}  ;# loop guard
  set tags {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set name [$port getName]
      if {[string match cdat_* $name]} {
        lappend tags return
      } elseif {[string match scan_in* $name]} {
        lappend tags scan
      } elseif {$name in $reset_ports || $name in {scan_mode scan_en}} {
        lappend tags other
      } else {
        lappend tags port
      }
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $return_group [$inst getName]]} {
      lappend tags return
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend tags register
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set tags [merge $tags [starts [$pin getNet]]]
        }
      }
    }
  }
  set start_tags($id) [lsort -unique $tags]
}

proc ends {net} {
  global end_tags
  set id [$net getId]
  if {[info exists end_tags($id)]} {
    return $end_tags($id)
  }
  set end_tags($id) {}
  set tags {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend tags port
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend tags macro
    } elseif {[$master isSequential]} {
      lappend tags [expr {[[$load getMTerm] getName] eq "SI" ? "scan_in" : "register"}]
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set tags [merge $tags [ends [$pin getNet]]]
        }
      }
    }
  }
  set end_tags($id) [lsort -unique $tags]
}

# CLASSES
# A buffer whose chain reaches several classes is counted once, in the first that
# applies: data return, SRAM inputs, other ports, scan, other. So a scan hop out of
# a data return register is counted as data return.
set classes {return sram port scan other}
set labels {return "data return" sram "SRAM inputs" port "other ports" scan "scan" other "other"}
foreach class $classes {
  dict set count $class 0
}
set total 0
set unclassified {}
set details {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set from {}
  set to {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set from [merge $from [starts [$pin getNet]]]
    } elseif {[$pin isOutputSignal]} {
      set to [merge $to [ends [$pin getNet]]]
    }
  }
  if {![llength $from] || ![llength $to]} {
    lappend unclassified [$inst getName]
    continue
  }
  if {"return" in $from} {
    set class return
  } elseif {"macro" in $to} {
    set class sram
  } elseif {"port" in $from} {
    set class port
  } elseif {"scan" in $from || "scan_in" in $to} {
    set class scan
  } else {
    set class other
  }
  dict incr count $class
  lappend details [list [$inst getName] $class [join $from " "] [join $to " "]]
}

if {!$total} {
  error "no hold buffer in $::env(HOLD_DATABASE)"
}
if {[llength $unclassified]} {
  error "[llength $unclassified] hold buffers without a start point or an end point, such as [lrange $unclassified 0 4]"
}

# REPORT
set csv [open $::env(HOLD_CSV) w]
puts $csv "class,buffers,share"
puts [format "%-12s %8s %7s" class buffers share]
set sum 0
foreach class $classes {
  set buffers [dict get $count $class]
  set share [format %.1f [expr {100.0 * $buffers / $total}]]
  incr sum $buffers
  puts [format "%-12s %8d %6s%%" [dict get $labels $class] $buffers $share]
  puts $csv "[dict get $labels $class],$buffers,$share"
}
puts [format "%-12s %8d %6s%%" total $total 100.0]
puts $csv "total,$total,100.0"
close $csv
if {$sum != $total} {
  error "the classes hold $sum buffers, not $total"
}

# BOUNDS
# An empty bound is taken as unset.
set bounds [list HOLD_MAX_RETURN_SRAM "data return and SRAM inputs" [expr {[dict get $count return] + [dict get $count sram]}] \
  HOLD_MAX_TOTAL "all classes" $total]
set failures {}
foreach {name text buffers} $bounds {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    continue
  }
  if {![string is integer -strict $::env($name)]} {
    error "$name is not a count: $::env($name)"
  }
  if {$buffers > $::env($name)} {
    lappend failures "$text hold $buffers buffers, more than $name of $::env($name)"
  }
}
if {[llength $failures]} {
  error [join $failures "; "]
}
# HOLD_DETAIL names a file for one row a buffer, with the tags of its start and end points.
if {[info exists ::env(HOLD_DETAIL)] && $::env(HOLD_DETAIL) ne ""} {
  set detail [open $::env(HOLD_DETAIL) w]
  puts $detail "buffer,class,starts,ends"
  foreach row $details {
    puts $detail [join $row ","]
  }
  close $detail
}
puts "REPORT hold buffers of $::env(HOLD_DATABASE) by class: $::env(HOLD_CSV)"
