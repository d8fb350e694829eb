source [file join [file dirname [info script]] platform.tcl]

# One corner is loaded a session. With several corners loaded, the fast view would get
# the clock-to-output of the slow corner and hide hold misses at the NIC top.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# LIBRARIES OF THE CORNER
read_cell_libraries $corner

read_db $::env(BACKEND_DIR)/10_eco.odb

# CONSTRAINTS
# A session writes either the timing view of one corner or the standalone SDC of one grade
# and mode at the slow corner. The timing view takes the functional mode without the port driving
# cells, because the model would otherwise count the driver from the slow library into
# every arc.
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_ROLE) slow
} else {
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set ::env(SDC_VIEW) 1
}
read_sdc $::env(SDC)

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# STANDALONE CONSTRAINTS
# The port budgets count from the clock arrival at one register clock pin, the one
# nearest the mean arrival of all registers, as -reference_pin names it.
proc write_standalone_sdc {file title} {
  set body $file.body
  write_sdc -no_timestamp -digits 3 $body
  set stream [open $file w]
  puts $stream "# $title"
  puts $stream "# Written from the routed database by flow/handoff.tcl. Port delays count from the clock"
  puts $stream "# arrival at the register clock pin named by -reference_pin, which lies at the mean"
  puts $stream "# arrival of the block's registers. Times in ps, loads in fF."
  set input [open $body]
  puts -nonewline $stream [read $input]
  close $input
  close $stream
  file delete $body
}

if {[info exists ::env(HANDOFF_MODE)]} {
  set grade $::env(HANDOFF_GRADE)
  write_standalone_sdc $out/otoro_srg_${grade}_$::env(HANDOFF_MODE).sdc \
    "otoro_srg constraints, $grade MHz grade (core clock $::env(CORE_PERIOD_PS) ps), $::env(HANDOFF_MODE) mode, slow corner derates"
  exit
}
write_standalone_sdc $out/otoro_srg_view_$corner.sdc \
  "otoro_srg constraints of the $corner timing view, functional mode without port drivers"

# VIEWS
write_timing_model -library_name otoro_srg_$corner $out/otoro_srg_$corner.lib
if {$corner eq "SS"} {
  write_spef $out/otoro_srg.spef
  write_abstract_lef -bloat_occupied_layers $out/otoro_srg.lef

  # The writer's comment line names its version, so it is dropped to keep the LEF a view of the layout alone
  set lef_file [open $out/otoro_srg.lef]
  set lef_lines [split [read $lef_file] "\n"]
  close $lef_file
  if {[string match "# *" [lindex $lef_lines 0]]} {
    set lef_file [open $out/otoro_srg.lef w]
    puts -nonewline $lef_file [join [lrange $lef_lines 1 end] "\n"]
    close $lef_file
  }
  write_verilog $out/otoro_srg.v
}
