set area_procs_only 1
source [file join [file dirname [info script]] area_table.tcl]

foreach name {PATH_FROM PATH_TO PATH_DATABASE PATH_REPORT AREA_SIGNOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set timing [open_signoff_timing $::env(PATH_DATABASE) $::env(AREA_SIGNOFF_DIR)]

# Ports first, then pins, then cells. A pattern that matches nothing stops the report.
proc path_objects {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found] && [string first / $pattern] >= 0} {
    set found [get_pins -quiet $pattern]
  }
  if {![llength $found]} {
    set found [get_cells -quiet $pattern]
  }
  if {![llength $found]} {
    error "$pattern matches no port, pin or cell"
  }
  return $found
}

set from [path_objects $::env(PATH_FROM)]
set to [path_objects $::env(PATH_TO)]
set path [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
if {$path eq ""} {
  error "no timed path from $::env(PATH_FROM) to $::env(PATH_TO)"
}

set report [open $::env(PATH_REPORT) w]
puts $report [format "Worst setup path at SS in func mode from %s to %s: slack %+.1f ps" \
  $::env(PATH_FROM) $::env(PATH_TO) [get_property $path slack]]
puts $report "$::env(PATH_DATABASE) on $::env(AREA_SIGNOFF_DIR)/parasitics/SS.spef"
dict for {clock pin} [dict get $timing references] {
  puts $report "Port budgets of $clock count from $pin, as in sign-off."
}
dict for {key arrival} $::reference_arrivals {
  lassign $key pin side
  if {$side eq "max"} {
    puts $report [format "Output budgets count from the late clock arrival at %s, %.1f ps, as sign-off's timer takes it." \
      [get_full_name $pin] $arrival]
  }
}
close $report
report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $::env(PATH_REPORT)
puts "REPORT worst setup path written to $::env(PATH_REPORT)"
