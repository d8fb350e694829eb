source [file join [file dirname [info script]] .. flow platform.tcl]

set block [open_report_database PORT_DATABASE]

# FAN-OUT OF THE INPUT PORTS
# Each input port's cone is followed through combinational cells. It stops at register
# and macro pins, and a macro input pin in a cone is a port path that ends at a memory.
# Clock and reset ports and the scan controls are left out, because they reach the
# memories as clocks or not at all in functional operation.
set skipped {core_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode}
set macro_ends {}
set ports 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $skipped} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr ports
  set seen [dict create [$net getId] 1]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend macro_ends [$port getName] "[$inst getName]/[[$load getMTerm] getName]"
        continue
      }
      if {[$master isSequential]} {
        continue
      }
      foreach pin [$inst getITerms] {
        set next [$pin getNet]
        if {[$pin isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend pending $next
        }
      }
    }
  }
}

if {!$ports} {
  error "no input port in $::env(PORT_DATABASE)"
}
if {[dict size $macro_ends]} {
  set total 0
  dict for {port pins} $macro_ends {
    incr total [llength $pins]
  }
  error "[dict size $macro_ends] input ports reach $total memory pins without a register, such as\
    [lindex [dict keys $macro_ends] 0] at [lindex [dict get $macro_ends [lindex [dict keys $macro_ends] 0]] 0]"
}
puts "PASS port paths: none of $ports input ports reaches a memory pin without a register ($::env(PORT_DATABASE))"
