source [file join [file dirname [info script]] platform.tcl]

# NETLIST AND VIEWS
read_cell_layouts
read_cell_libraries
read_verilog $::env(NETLIST)
link_design otoro_srg
read_sdc $::env(SDC)
check_constraints

set block [ord::get_db_block]

# CORE SIZE
# The extra area of the scan flops is counted here, because they replace the plain ones
# after this step and the placed utilization must stay on target.
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set kind [lindex [split [$master getName] _] 0]
  if {[dict exists $scan_flop_map $kind]} {
    set twin [$db findMaster [string map [list $kind [dict get $scan_flop_map $kind]] [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Every port but the clocks gets a buffer in placement.
set port_buffer_area [expr {([llength [$block getBTerms]] - 2) * [master_area [$db findMaster $port_buffer]]}]

set tap_master_area [master_area [$db findMaster $tap_master]]
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_growth + $port_buffer_area + $macro_area + $tap_area) / $target_utilization}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_area [expr {$rows * ($core_width / $tap_distance + 2) * $tap_master_area}]
}
if {$core_width < $min_core_width} {
  puts "Core width [format %.1f $core_width] um is below the macro row, widened to $min_core_width um"
  set core_width $min_core_width
  set core_height [expr {$core_area / $core_width}]
}
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "Standard cells %.1f um2, scan growth %.1f um2, port buffers %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $port_buffer_area $tap_area $macro_area]
puts [format "Core %.3f x %.3f um (%.0f um2), aspect %.2f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $scan_growth + $port_buffer_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

# OUTLINE AND ROWS
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_wire_parasitics

# TAG MACROS
set tag_master [$db findMaster $tag_macro]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set pair_width [expr {2 * $tag_width + $way_channel}]
set tag_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tag_macro} {
    continue
  }
  set name [$inst getName]
  if {!([regexp {\[([0-9]+)\\?\]} $name -> way] || [regexp {way_?([0-9]+)} $name -> way])
      || ![regexp {bank_?([01])} $name -> bank]} {
    error "cannot tell way and bank of tag macro $name"
  }
  set pair_x [expr {$core_lx + $way * $pair_width}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $pair_x $core_ly] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $tag_width + $way_channel}] $core_ly] -orientation R0
  }
  incr tag_count
}
if {$tag_count != 16} {
  error "found $tag_count tag macros, expected 16"
}

# Way channels carry only pin escape wiring.
for {set way 0} {$way < 8} {incr way} {
  set channel_x [expr {$core_lx + $way * $pair_width + $tag_width}]
  create_blockage -region [list $channel_x $core_ly [expr {$channel_x + $way_channel}] [expr {$core_ly + $tag_height + $macro_halo_y}]]
}

# DATA MACROS
# The data channels get soft blockages. The legalizer reads a partial one as closing the sites under the channel's taps.
set data_master [$db findMaster $data_macro]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set staging_x [expr {$core_ux - $data_width}]
set writeback_x [expr {$staging_x - $data_channel - $data_width}]
set data_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $data_macro} {
    continue
  }
  set name [$inst getName]
  if {[regexp -nocase {stag} $name]} {
    set macro_x $staging_x
  } elseif {[regexp -nocase {wb|write_?back} $name]} {
    set macro_x $writeback_x
  } else {
    error "cannot tell write-back from staging macro $name"
  }
  place_macro -macro_name $name -location [list $macro_x $core_ly] -orientation R0
  create_blockage -region [list [expr {$macro_x - $data_channel}] $core_ly $macro_x [expr {$core_ly + $data_height}]] -soft
  incr data_count
}
if {$data_count != 2} {
  error "found $data_count data macros, expected 2"
}
if {$core_lx + 8 * $pair_width > $writeback_x - $data_channel} {
  error "macro row does not fit the core width of $core_width um"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Row pieces under the minimum width are dropped rather than left for cells, because they would get no tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set middle_lx [expr {$core_lx + $middle_begin * $core_width}]
set middle_ux [expr {$core_lx + $middle_end * $core_width}]
set data_lx [expr {$writeback_x - $data_channel}]
set row_top [expr {$core_ly + max($tag_height, $data_height) + $macro_halo_y}]

set link_ports [ports_matching {h2d_* d2h_rsp_*}]
set data_ports [ports_matching {d2h_dat_*}]
set cache_ports [ports_matching {upd_* prb_* wbb_* pull_*}]
set control_ports [ports_matching {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_*}]
set return_ports [ports_matching {cdat_*}]

# The data return bus is split between the two data channels, low half with the handshake in the write-back one.
set writeback_return {}
set staging_return {}
foreach name $return_ports {
  if {[regexp {cdat_data\[([0-9]+)\]} $name -> bit] && $bit >= 128} {
    lappend staging_return $name
  } else {
    lappend writeback_return $name
  }
}

set assigned [concat $link_ports $data_ports $cache_ports $control_ports $return_ports]
foreach port [get_ports *] {
  if {[lsearch -exact $assigned [get_name $port]] < 0} {
    error "port [get_name $port] has no edge"
  }
}

# A released abstract holds every signal pin where it stands, so that a new layout
# keeps the NIC top's pins. Without one the pins are spread over their edges.
proc abstract_pins {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {match name use layer x1 y1 x2 y2} [regexp -all -inline \
      {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
    if {$use eq "SIGNAL"} {
      lappend pins $name $layer $x1 $y1 $x2 $y2
    }
  }
  return $pins
}

if {$released_abstract ne ""} {
  set placed 0
  # The shapes are copied as they stand, because a pin of odd width has no centre on
  # the database grid.
  set tech [ord::get_db_tech]
  foreach {name layer x1 y1 x2 y2} [abstract_pins $released_abstract] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "$released_abstract has pin $name, which the netlist lacks"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    $pin setPlacementStatus FIRM
    incr placed
  }
  if {$placed != [llength [get_ports *]]} {
    error "$released_abstract places $placed pins of [llength [get_ports *]] ports"
  }
  puts "Pins from $released_abstract: $placed"
} else {
  set_io_pin_constraint -pin_names $link_ports -region top:[format %.3f-%.3f $middle_lx $middle_ux]
  set_io_pin_constraint -pin_names $data_ports -region top:[format %.3f-%.3f $data_lx $core_ux]
  # The cache pins take the free stretch of the south edge between the tag pairs and the
  # write-back channel, so their wires do not cross 44 um of macro to reach the band.
  set cache_lx [expr {$core_lx + 8 * $pair_width + $macro_halo_x}]
  if {$data_lx - $cache_lx < 20.0} {
    error "south edge between tag pairs and data channel is only [expr {$data_lx - $cache_lx}] um"
  }
  set_io_pin_constraint -pin_names $cache_ports -region bottom:[format %.3f-%.3f $cache_lx $data_lx]
  set_io_pin_constraint -pin_names $writeback_return -region bottom:[format %.3f-%.3f $data_lx $writeback_x]
  set_io_pin_constraint -pin_names $staging_return \
    -region bottom:[format %.3f-%.3f [expr {$staging_x - $data_channel}] $staging_x]
  set_io_pin_constraint -pin_names $control_ports -region left:[format %.3f-%.3f $row_top $core_uy]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

# SUMMARY
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
puts "Rows [llength [$block getRows]], taps $tap_count, ports [llength [get_ports *]]"

check_macros

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
