source [file join [file dirname [info script]] backend.tcl]

# The functional mode at both corners, on the parasitics of placement
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(TREE_DATABASE)
read_mode_constraints func func
define_mode_scenes func ""
set_mode func
set_wire_parasitics

# Sign-off's extraction of a routed database serves where TREE_SPEF_DIR names it.
if {[info exists ::env(TREE_SPEF_DIR)] && $::env(TREE_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(TREE_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(TREE_SPEF_DIR)/FF.spef
} else {
  estimate_parasitics -placement
}

set reports $::env(TREE_REPORTS)
file mkdir $reports

# WORST PATHS
# Setup at SS and hold at FF, a path for each of the ten worst endpoints, and the
# worst setup path from each data return pin group.
proc path_table {out title paths} {
  puts $out $title
  puts $out [format "%8s  %-44s %s" slack startpoint endpoint]
  foreach path $paths {
    puts $out [format "%8.1f  %-44s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $out ""
}

set out [open $reports/tree_worst.rpt w]
path_table $out "Setup, func, SS" [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] 0 9]
path_table $out "Hold, func, FF" [lrange [find_timing_paths -path_delay min -corner fast -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] 0 9]
set port_paths {}
foreach pattern {cdat_valid cdat_kind cdat_index* cdat_beat cdat_data* d2h_dat_ready} {
  lappend port_paths {*}[find_timing_paths -path_delay max -corner slow -from [get_ports $pattern] -group_path_count 1]
}
path_table $out "Setup, func, SS, worst path from each data return input" $port_paths
close $out

# CLOCK TAPS
# Mean early arrival at FF and late arrival at SS of each group of clock pins
proc arrivals {pins} {
  set fast 0.0
  set slow 0.0
  foreach pin $pins {
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
  }
  return [list [llength $pins] [expr {$fast / [llength $pins]}] [expr {$slow / [llength $pins]}]]
}

set registers {}
dict set registers other {}
foreach {group patterns advance} $early_groups {
  dict set registers $group {}
}
foreach pin [clock_sinks core_clk registers] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set owner other
  foreach {group patterns advance} $early_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set owner $group
      }
    }
  }
  dict lappend registers $owner $pin
}

set out [open $reports/tree_taps.rpt w]
puts $out [format "%-24s %6s %12s %12s" group pins "FF early" "SS late"]
dict for {group pins} $registers {
  puts $out [format "%-24s %6d %9.1f ps %9.1f ps" $group {*}[arrivals $pins]]
}
puts $out [format "%-24s %6d %9.1f ps %9.1f ps" "all registers" {*}[arrivals [clock_sinks core_clk registers]]]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  puts $out [format "%-24s %6d %9.1f ps %9.1f ps" [get_property $macro ref_name] \
    {*}[arrivals [get_pins -of_objects $macro -filter "name == clk"]]]
}
close $out

puts [exec cat $reports/tree_taps.rpt]
puts [exec cat $reports/tree_worst.rpt]
