source [file join [file dirname [info script]] .. flow backend.tcl]

# Both modes at both corners, as layout times them
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(SPREAD_DATABASE)
foreach mode {func shift} {
  read_mode_constraints $mode $mode
  define_mode_scenes $mode ${mode}_
}
set_mode func
set_wire_parasitics

# Hold slack of each endpoint within SPREAD_WINDOW ps of zero, for each scene
proc endpoint_slacks {} {
  set slacks {}
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $::env(SPREAD_WINDOW)] {
      dict set slacks $scene [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  return $slacks
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set layout [endpoint_slacks]
foreach {scene file} {func_slow SS func_fast FF shift_slow SS shift_fast FF} {
  read_spef -corner $scene $::env(SPREAD_SPEF_DIR)/$file.spef
}
set signoff [endpoint_slacks]

set out [open $::env(SPREAD_CSV) w]
puts $out "scene,endpoint,layout_ps,signoff_ps"
dict for {scene ends} $layout {
  dict for {endpoint slack} $ends {
    set other ""
    if {[dict exists $signoff $scene $endpoint]} {
      set other [format %.2f [dict get $signoff $scene $endpoint]]
    }
    puts $out [format "%s,%s,%.2f,%s" $scene $endpoint $slack $other]
  }
}
close $out
