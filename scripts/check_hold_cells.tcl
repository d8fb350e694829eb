source [file join [file dirname [info script]] .. flow platform.tcl]

set block [open_report_database HOLD_CELL_DATABASE]

# LOADS OF THE HOLD BUFFERS
# Each hold buffer drives one pin, which is a register's data or scan input or the
# input of another hold buffer or of a BUFx2. None drives a port or a memory pin.
set hold_masters {}
foreach cell $hold_cells {
  dict set hold_masters $cell 1
}
set count 0
set faults {}
foreach inst [$block getInsts] {
  if {![dict exists $hold_masters [[$inst getMaster] getName]]} {
    continue
  }
  incr count
  set net [[$inst findITerm Y] getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength $loads] != 1} {
    lappend faults "[$inst getName] drives [llength $loads] pins"
    continue
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set light 0
  } elseif {[$master isSequential]} {
    set light [expr {[[$load getMTerm] getName] in {D SI}}]
  } else {
    set light [expr {[dict exists $hold_masters $name] || $name eq $hold_cell_fallback}]
  }
  if {!$light} {
    lappend faults "[$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName] of $name"
  }
}

if {[llength $faults]} {
  error "[llength $faults] of $count hold buffers drive more than a light load, such as [lindex $faults 0]"
}
puts "PASS hold cells: each of $count hold buffers drives one register data pin or another delay cell ($::env(HOLD_CELL_DATABASE))"
