source [file join [file dirname [info script]] platform.tcl]

open_stage $::env(LAYOUT_DIR)/3_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# CLUSTER
set cluster_width 0.0
set flop_middle 0.0
foreach role $spare_order {
  if {$role eq "tie"} {
    set master [$db findMaster $spare_tie]
  } else {
    set master [$db findMaster [dict get $spare_cells $role]]
  }
  if {$master eq "NULL"} {
    error "spare cell $role has no master"
  }
  dict set cluster_masters $role $master
  if {$role eq "flop_1"} {
    set flop_middle $cluster_width
  }
  set cluster_width [expr {$cluster_width + [microns [$master getWidth]]}]
}
if {[lsort [dict keys $spare_cells]] ne [lsort [lsearch -all -inline -not -exact $spare_order tie]]} {
  error "spare_order and spare_cells name different roles"
}

# REGIONS
# The band runs above the macro row. The stretch between the last tag pair and the
# write-back channel, and the two data channels, hold registers below it.
set tag_top 0.0
set tag_right 0.0
set channels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $tag_macro} {
    set tag_top [expr {max($tag_top, [microns [$box yMax]] + $macro_halo_y)}]
    set tag_right [expr {max($tag_right, [microns [$box xMax]] + $macro_halo_x)}]
  } elseif {[$master getName] eq $data_macro} {
    lappend channels [list [expr {[microns [$box xMin]] - $data_channel}] $core_ly [microns [$box xMin]] [microns [$box yMax]]]
  }
}
set channels [lsort -real -index 0 $channels]
set stretch [list $tag_right $core_ly [lindex $channels 0 0] $tag_top]
set band [list $core_lx $tag_top $core_ux $core_uy]

# GRID
# A region of rows r and columns c leaves a register at most W/2c across and H/2r
# up or down from a cluster, so the columns are the fewest that keep that sum and the
# margin for the flop's place in its cluster within the reach.
proc grid_points {region rows} {
  global spare_reach spare_reach_margin
  lassign $region lx ly ux uy
  set width [expr {$ux - $lx}]
  set height [expr {$uy - $ly}]
  set across [expr {$spare_reach - $spare_reach_margin - $height / (2.0 * $rows)}]
  if {$across <= 0} {
    error "a region [format %.1f $height] um high needs more than $rows rows of spare clusters"
  }
  set columns [expr {int(ceil($width / (2.0 * $across)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$lx + ($column + 0.5) * $width / $columns}] [expr {$ly + ($row + 0.5) * $height / $rows}]]
    }
  }
  return [list $columns $points]
}

set sites {}
foreach {name region rows} [list band $band $spare_band_rows stretch $stretch $spare_block_rows \
    channel_0 [lindex $channels 0] $spare_block_rows channel_1 [lindex $channels 1] $spare_block_rows] {
  lassign [grid_points $region $rows] columns points
  puts [format "Spare grid %s: %.1f x %.1f um, %d rows of %d" $name \
    [expr {[lindex $region 2] - [lindex $region 0]}] [expr {[lindex $region 3] - [lindex $region 1]}] $rows $columns]
  foreach point $points {
    lappend sites [list core_clk {*}$point]
  }
}

# The fabric registers sit at the west end of the band, beside the AHB pins.
set band_height [expr {$core_uy - $tag_top}]
for {set index 0} {$index < $spare_fabric_clusters} {incr index} {
  set y [expr {$tag_top + ($index + 0.5) * $band_height / $spare_fabric_clusters}]
  lappend sites [list fab_clk [expr {$core_lx + $flop_middle + 0.5}] $y]
}

# FREE ROW STRETCHES
# Rows stop at the macros' halos and the way channels, so only taps and earlier
# clusters take room inside them.
set taken_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set cell [$inst getBBox]
    lappend taken_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set area [$blockage getBBox]
    lappend taken_boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}

proc occupied {row} {
  set box [$row getBBox]
  set taken {}
  foreach cell $::taken_boxes {
    lassign $cell lx ly ux uy
    if {$ly < [$box yMax] && [$box yMin] < $uy && $lx < [$box xMax] && [$box xMin] < $ux} {
      lappend taken [list $lx $ux]
    }
  }
  return [lsort -integer -index 0 $taken]
}

proc free_stretches {row} {
  set box [$row getBBox]
  set stretches {}
  set from [$box xMin]
  foreach span [occupied $row] {
    lassign $span lx ux
    if {$lx > $from} {
      lappend stretches [list $from $lx]
    }
    set from [expr {max($from, $ux)}]
  }
  if {$from < [$box xMax]} {
    lappend stretches [list $from [$box xMax]]
  }
  return $stretches
}

# PLACES
# A cluster goes where its flops meet nearest the grid point, in the rows within
# spare_row_search of it, so that it steps round a tap.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc cluster_place {x y} {
  global cluster_width flop_middle site_width spare_row_search
  set width [dbu $cluster_width]
  set wanted [expr {[dbu $x] - [dbu $flop_middle]}]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set rise [expr {abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}]
    if {$rise > ($spare_row_search + 0.5) * $height} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    foreach stretch [free_stretches $row] {
      lassign $stretch lx ux
      if {$ux - $lx < $width} {
        continue
      }
      set start [expr {min(max($wanted, $lx), $ux - $width)}]
      set start [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
      if {$start + $width > $ux} {
        continue
      }
      set cost [expr {abs($start - $wanted) + $rise}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $start]
      }
    }
  }
  if {$best eq ""} {
    error [format "no row near %.1f %.1f um holds a spare cluster" $x $y]
  }
  return [lrange $best 1 2]
}

# CLUSTERS
set enable_net [[$block findBTerm scan_en] getNet]
set inputs_per_cluster 0
set index 0
foreach site $sites {
  lassign $site clock x y
  set clock_net [[$block findBTerm $clock] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "$clock or scan_en has no net"
  }
  lassign [cluster_place $x $y] row start
  set orientation [$row getOrient]
  set row_y [lindex [$row getOrigin] 1]
  set prefix ${spare_prefix}_$index
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set gated_net [odb::dbNet_create $block ${prefix}_gclk]
  $gated_net setSigType CLOCK
  set at $start
  set tied 0
  foreach role $spare_order {
    set master [dict get $cluster_masters $role]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient $orientation
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    set at [expr {$at + [$master getWidth]}]
    set cell [$inst getBBox]
    lappend taken_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$role eq "tie"} {
          $iterm connect $tie_net
        } elseif {$role eq "icg"} {
          $iterm connect $gated_net
        }
      } elseif {[$iterm isInputSignal]} {
        if {$pin eq "CLK"} {
          $iterm connect [expr {$role eq "icg" ? $clock_net : $gated_net}]
        } elseif {$pin in {SE}} {
          $iterm connect $enable_net
        } elseif {$pin ne "SI"} {
          $iterm connect $tie_net
          incr tied
        }
      }
    }
    # The gates and the tie cell stay as placed from here on. The gate and the flops
    # take their clock and scan wiring later, and their masters are barred from repair.
    if {$role ni {icg flop_0 flop_1}} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  set inputs_per_cluster $tied
  puts [format "Spare cluster %d on %s at %.3f %.3f um (grid %.1f %.1f)" $index $clock \
    [microns $start] [microns $row_y] $x $y]
  incr index
}

# The clusters are fixed for placement, the tree and every repair.
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect

set cells [expr {$index * [llength $spare_order]}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
puts [format "Spare clusters %d, cells %d, area %.2f um2, %d inputs on each tie net" \
  $index $cells [expr {$index * $cluster_width * $row_height}] $inputs_per_cluster]

write_db $::env(LAYOUT_DIR)/3_1_spares.odb
