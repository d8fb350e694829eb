source [file join [file dirname [info script]] platform.tcl]

# One corner and one mode a session, so that the slack read at each scan input is that scene's.
set corner $::env(HOPS_CORNER)
set mode $::env(HOPS_MODE)
read_cell_libraries $corner
read_db $::env(HOPS_DATABASE)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(SDC)
set_wire_parasitics
# HOPS_SPEF names another extraction of the routed database, such as sign-off's.
if {[info exists ::env(HOPS_SPEF)] && $::env(HOPS_SPEF) ne ""} {
  if {![file exists $::env(HOPS_SPEF)]} {
    error "missing $::env(HOPS_SPEF)"
  }
  read_spef $::env(HOPS_SPEF)
} elseif {[info exists ::env(HOPS_ROUTED)] && $::env(HOPS_ROUTED)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# SCAN HOPS
# From each scan input back through single-input buffers to the cell that launches it:
# the previous scan flop, the lockup latch or a scan_in port.
proc launch_of {iterm} {
  set buffers 0
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list none "" $buffers]
    }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName] $buffers]
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DLL* $master]} {
      return [list cell $inst $buffers]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return [list logic $inst $buffers]
    }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
}

set out [open $::env(HOPS_OUTPUT) w]
puts $out "capture,launch,kind,same_leaf,buffers,slack_ps"
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [launch_of [$inst findITerm SI]] kind launch buffers
  set same ""
  set launch_name $launch
  if {$kind eq "cell"} {
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    set launch_name [$launch getName]
  }
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  puts $out [format "%s,%s,%s,%s,%d,%.2f" [$inst getName] $launch_name $kind $same $buffers $slack]
}
close $out
puts "REPORT scan hops of $::env(HOPS_DATABASE) at $corner in $mode mode: $::env(HOPS_OUTPUT)"
