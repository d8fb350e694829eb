source [file join [file dirname [info script]] platform.tcl]

# The picture is drawn by plain OpenROAD, which reads the routed DEF and not the router's database.
read_cell_layouts
read_def $::env(BACKEND_DIR)/final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

# ROUTED LAYOUT PICTURE
# Supply straps and fill hide the signal wiring, so they are left out.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
save_image -area $area -width 1600 [file normalize $::env(BACKEND_DIR)/routed.png]

# CLOCK TRUNKS
# Only clock nets are shown, to see the spine on M6 and the branches on M7.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 1600 [file normalize $::env(BACKEND_DIR)/clock.png]

# SPARE CLUSTERS
# Cells without their wiring, with the spare clusters highlighted.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
select -type Inst -name ${spare_prefix}_* -highlight 2
save_image -area $area -width 1600 [file normalize $::env(BACKEND_DIR)/spares.png]
exit
