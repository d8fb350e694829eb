source [file join [file dirname [info script]] platform.tcl]

# The picture is drawn by plain OpenROAD, which reads the change's DEF.
read_cell_layouts
read_def $::env(CHANGE_DIR)/final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

# CELLS AND NETS OF THE CHANGE
# The used spare cells are highlighted, and the nets that the change made are drawn
# over the cells without the rest of the wiring.
proc read_column {file column} {
  set stream [open $file]
  gets $stream
  set values {}
  while {[gets $stream line] >= 0} {
    lappend values [lindex [split $line \t] $column]
  }
  close $stream
  return [lsort -unique $values]
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
foreach name [read_column $::env(CHANGE_DIR)/used_spares.tsv 0] {
  select -type Inst -name $name -highlight 2
}
set stream [open $::env(CHANGE_DIR)/connections.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] _ _ kind target
  if {$kind eq "net"} {
    select -type Net -name $target -highlight 4
  }
}
close $stream
save_image -area $area -width 1600 [file normalize $::env(CHANGE_DIR)/change.png]
exit
