source [file join [file dirname [info script]] .. flow backend.tcl]

# OUTPUT SLACK
# Worst setup slack at SS in the flow mode of each output port group, on sign-off's
# parasitics of a routed database, with the budgets read as sign-off reads them and
# again with the router's own reading of their reference pins.
foreach variable {OUTPUT_DATABASE OUTPUT_SPEF_DIR OUTPUT_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set ::clock_tree_built 1
open_corners $::env(OUTPUT_DATABASE)
add_shift_mode
foreach {scene file} {slow SS fast FF shift_slow SS shift_fast FF} {
  read_spef -corner $scene $::env(OUTPUT_SPEF_DIR)/$file.spef
}

proc output_slacks {} {
  set slacks {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    set group [regsub {\[[0-9]+\]$} $name {}]
    set path [lindex [find_timing_paths -path_delay max -to $port -scene slow -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $slacks $group] || $slack < [lindex [dict get $slacks $group] 0]} {
      dict set slacks $group [list $slack $name]
    }
  }
  return $slacks
}

reread_constraints
set signoff_form [output_slacks]

rename scene_output_delay signoff_scene_output_delay
proc scene_output_delay {args} {
  router_output_delay {*}$args
}
reread_constraints
set router_form [output_slacks]

set report [open $::env(OUTPUT_REPORT) w]
puts $report [format "%-16s %-22s %10s %10s %8s" group "worst port" "as signoff" "as router" "gain"]
foreach group [lsort [dict keys $signoff_form]] {
  lassign [dict get $signoff_form $group] slack port
  set router [lindex [dict get $router_form $group] 0]
  puts $report [format "%-16s %-22s %10.1f %10.1f %8.1f" $group $port $slack $router [expr {$slack - $router}]]
}
close $report
puts [exec cat $::env(OUTPUT_REPORT)]
