source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners $::env(BACKEND_DIR)/10_eco.odb
add_shift_mode
set_routing_layers -signal $signal_layers -clock M6-M7
assign_net_layers M6-M7 [clock_trunk_nets]

set block [ord::get_db_block]
set change_dir $::env(CHANGE_DIR)
set reports $change_dir/reports
file mkdir $reports $change_dir/backend
set report [open $reports/change.rpt w]

# NETS OF THE CHANGE
# The routed netlist has no net that equals the early read. Synthesis builds it as two
# OR gates of complemented factors, one for each memory, and both take the net below,
# which is NOT(line_valid AND line_source is staging AND read_room). The early read
# implies that factor, since it needs the last chunk to leave from the skid register or
# the stage, and the net reaches nothing else. So the factor ORed with CTRL[31] turns
# off the early read alone, in both memories' enables, write enables and addresses, in
# read_valid and line_beat, and in the data return's write decisions.
set early_factor_n _10333_
set early_factor _10207_

# The other nets are named as the routed netlist of release 1.5.1 has them.
set write_strobe _27139_     ;# write access to CTRL
set core_reset net53971      ;# synchronized core reset, active high
set control_select_n net53045  ;# read address is not CTRL
set wdata_flop {u_ahb.wdata_q[31]$_DFFE_PP_}
set rdata_flop {u_regs.rdata_q[31]$_DFFE_PP_}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

# Names from synthesis and repair change with a rebuild, so each net is held to the
# cell that drove it in release 1.5.1 before it is used.
foreach {name driver pin} [list $early_factor_n _31362_ Y $early_factor _31236_ Y $write_strobe _48149_ Y \
    $core_reset load_slew53971 Y $control_select_n load_slew53045 Y] {
  set source [[find_net $name] getFirstOutput]
  if {$source eq "NULL" || [[$source getInst] getName] ne $driver || [[$source getMTerm] getName] ne $pin} {
    error "net $name is no longer driven by $driver/$pin"
  }
}
set wdata_n [[[find_inst $wdata_flop] findITerm QN] getNet]
set read_mux [[[[[find_inst $rdata_flop] findITerm D] getNet] getFirstOutput] getInst]
if {[[$read_mux getMaster] getName] ne "AO32x1_ASAP7_75t_L"} {
  error "rdata_q\[31\] is no longer loaded through an AO32"
}
set read_value [[$read_mux findITerm A1] getNet]

# TIMING BEFORE
set extraction_rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
reread_constraints

set staging_macro u_dirty.u_staging.u_macro
proc staging_setup {} {
  global staging_macro
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $staging_macro] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack < 1e6 && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}
set staging_before [staging_setup]
set worst_before [sta::worst_slack -max]
puts $report [format "Before: worst setup %.1f ps, staging memory setup %.1f ps at %s" \
  $worst_before {*}$staging_before]

# SPARE CLUSTERS
# A cluster is known by its clock gate, and its clock by that gate's clock pin.
set core_clusters {}
foreach gate [get_cells ${spare_prefix}_*_icg] {
  set name [get_full_name $gate]
  if {[get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]] eq "core_clk"} {
    lassign [[$block findInst $name] getLocation] x y
    lappend core_clusters [list [string range $name 0 end-4] [microns $x] [microns $y]]
  }
}

proc nearest_cluster {clusters x y} {
  set best ""
  foreach cluster $clusters {
    lassign $cluster name cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [lindex $best 0]
}

proc inst_place {name} {
  lassign [[find_inst $name] getLocation] x y
  return [list [microns $x] [microns $y]]
}

set west [nearest_cluster $core_clusters {*}[inst_place $rdata_flop]]
set east [nearest_cluster $core_clusters {*}[inst_place [[[[find_net $early_factor] getFirstOutput] getInst] getName]]]

# Repeaters go in the clusters of the west cluster's row, each the furthest east that
# lies within repeater_span of the one before. A BUFx2 carries two cluster columns of
# wire and a pin within the 100 ps limit at SS (about 80 ps routed).
set repeater_span 64.0
lassign [lsearch -inline -index 0 $core_clusters $west] _ west_x west_y
lassign [lsearch -inline -index 0 $core_clusters $east] _ east_x east_y
set row {}
foreach cluster $core_clusters {
  if {abs([lindex $cluster 2] - $west_y) < 1.0} {
    lappend row $cluster
  }
}
set row [lsort -real -index 1 $row]
set repeaters [list $west]
set reach_x $west_x
while {$east_x - $reach_x > $repeater_span} {
  set next ""
  foreach cluster $row {
    lassign $cluster name x
    if {$x > $reach_x && $x <= $reach_x + $repeater_span && $x < $east_x} {
      set next $cluster
    }
  }
  if {$next eq ""} {
    error [format "no spare cluster within %.0f um east of %.1f um" $repeater_span $reach_x]
  }
  lappend repeaters [lindex $next 0]
  set reach_x [lindex $next 1]
}
puts $report "Clusters: west $west, east $east, repeaters in [join $repeaters {, }]"

# CONNECTIONS
# Each change moves one pin to another net. The nets that lose or gain a pin are
# kept, so that only their wires are taken off for the router. Every move is also
# written down, with a new net by its name and an existing one by its chain of drivers
# back through buffers, so that the reference for equivalence can replay it on the
# netlist written before placement, where repair buffers do not exist yet.
set touched {}
set used {}
set created {}
set moves {}

proc driver_chain {net} {
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        error "net [$net getName] has no driver"
      }
      lappend chain port:[[lindex $ports 0] getName]
      return $chain
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]/[[$driver getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $chain
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      error "buffer [$inst getName] has no single driven input"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc move_pin {inst_name pin net} {
  global touched used spare_prefix created moves
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
  }
  if {[string match ${spare_prefix}_* $inst_name] && ![dict exists $used $inst_name]} {
    dict set used $inst_name [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  if {[lsearch -exact $created [$net getName]] >= 0} {
    lappend moves [list $inst_name $pin new [$net getName] [$net getName]]
  } else {
    lappend moves [list $inst_name $pin existing [join [driver_chain $net] ,] [$net getName]]
  }
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global created
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name is already in the database"
  }
  lappend created $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

global_route -start_incremental

# CTRL[31] register: the flop loads on a write to CTRL and on reset, through the
# cluster's clock gate, and takes 0 on reset and write data bit 31 otherwise.
set flop ${west}_flop_0
set bit_n [[[find_inst $flop] findITerm QN] getNet]

set load_n [new_net ctrl31_load_n]
move_pin ${west}_nor_1 A [find_net $write_strobe]
move_pin ${west}_nor_1 B [find_net $core_reset]
move_pin ${west}_nor_1 Y $load_n
set load [new_net ctrl31_load]
move_pin ${west}_inv_0 A $load_n
move_pin ${west}_inv_0 Y $load
move_pin ${west}_icg ENA $load

# The write data comes from the fabric clock, and shift mode times it against the core
# clock on one waveform. Straight into the gate it missed hold at FF by 5.1 ps, so it
# passes the cluster's second buffer and its XOR, whose other input stays tied low.
set wdata_buffered [new_net ctrl31_wdata_n_buffered]
move_pin ${west}_buf_1 A $wdata_n
move_pin ${west}_buf_1 Y $wdata_buffered
set wdata_delayed [new_net ctrl31_wdata_n_delayed]
move_pin ${west}_xor A $wdata_buffered
move_pin ${west}_xor Y $wdata_delayed

set next_value [new_net ctrl31_next]
move_pin ${west}_nor_0 A [find_net $core_reset]
move_pin ${west}_nor_0 B $wdata_delayed
move_pin ${west}_nor_0 Y $next_value
move_pin $flop D $next_value

# Read-back: rdata_q[31] takes the old read value ORed with (address is CTRL AND
# CTRL[31]), since CTRL's read value has 0 at bit 31. The gate's second B input stays
# on the tie net.
set read_value_n [new_net read_value_31_n]
move_pin ${west}_inv_1 A $read_value
move_pin ${west}_inv_1 Y $read_value_n
set read_value_new [new_net read_value_31]
move_pin ${west}_oai A1 [find_net $control_select_n]
move_pin ${west}_oai A2 $bit_n
move_pin ${west}_oai B1 $read_value_n
move_pin ${west}_oai Y $read_value_new
move_pin [$read_mux getName] A1 $read_value_new

# CTRL[31] inverted, carried east
set carried $bit_n
set index 0
foreach cluster $repeaters {
  set repeated [new_net ctrl31_n_repeat_$index]
  move_pin ${cluster}_buf_0 A $carried
  move_pin ${cluster}_buf_0 Y $repeated
  set carried $repeated
  incr index
}

# Early read gate: NAND(factor, NOT CTRL[31]) is the factor's complement ORed with
# CTRL[31], and replaces the complement at both OR gates.
set gated_n [new_net early_read_factor_n]
move_pin ${east}_nand_0 A [find_net $early_factor]
move_pin ${east}_nand_0 B $carried
move_pin ${east}_nand_0 Y $gated_n
set factor_loads {}
foreach load [[find_net $early_factor_n] getITerms] {
  if {[$load isInputSignal]} {
    lappend factor_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
  }
}
foreach load $factor_loads {
  move_pin {*}$load $gated_n
}

# The used cells and their tie nets are kept from repair again, as the base kept them.
dict for {name kept} $used {
  [find_inst $name] setDoNotTouch $kept
}
foreach cluster [lsort -unique [concat $west $east $repeaters]] {
  [find_net ${cluster}_tie_lo] setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires. The fill stays where the base put it.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "Nets with changed pins: [dict size $touched], wires taken off: $rerouted"
global_route -end_incremental

file delete -force $reports/drc.rpt
# M1 holds the cell pins alone, as in the routed repair round.
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 -verbose 1
check_antennas
check_placement -verbose

# The hand-off views read the database under the routed stage's name.
write_db $change_dir/backend/10_eco.odb
write_def $change_dir/final.def
write_verilog $change_dir/final.v

# LISTS OF THE CHANGE
# The clock gate also clocks its cluster's second flop, so a used gate brings its whole
# group into the used list.
foreach name [dict keys $used] {
  if {[regexp "^(${spare_prefix}_\\d+)_icg\$" $name -> cluster]} {
    foreach member [list ${cluster}_flop_0 ${cluster}_flop_1] {
      if {![dict exists $used $member]} {
        dict set used $member [[find_inst $member] isDoNotTouch]
      }
    }
  }
}
set out [open $change_dir/used_spares.tsv w]
puts $out "instance\tmaster\tpin\tnet"
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      puts $out [join [list $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    }
  }
}
close $out

set out [open $change_dir/connections.tsv w]
puts $out "instance\tpin\tkind\ttarget\tnet"
foreach name $created {
  puts $out [join [list - - net $name $name] \t]
}
foreach move $moves {
  puts $out [join $move \t]
}
close $out

# TIMING AFTER
extract_parasitics -ext_model_file $extraction_rules -for_timing
reread_constraints

puts $report "\nSpares used:"
foreach name [lsort -dictionary [dict keys $used]] {
  puts $report [format "  %-22s %s" $name [[[find_inst $name] getMaster] getName]]
}

# Worst over the scenes, which is the slow corner's for setup and slew.
puts $report "\nNet                      Length um  Transition ps  Slack ps"
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts $report [format "%-24s %9.1f  (no driver)" $name $length]
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  puts $report [format "%-24s %9.1f  %13.1f  %8.1f" $name $length [get_property $pin slew_max] [get_property $pin slack_max]]
}

set staging_after [staging_setup]
puts $report [format "\nAfter: worst setup %.1f ps, staging memory setup %.1f ps at %s" \
  [sta::worst_slack -max] {*}$staging_after]
puts $report [format "Staging memory setup moved by %.1f ps" [expr {[lindex $staging_after 0] - [lindex $staging_before 0]}]]
close $report

report_checks -path_delay max -to [get_pins [lindex $staging_after 1]] -format full_clock_expanded -digits 1 \
  > $reports/staging_path.rpt
report_checks -path_delay max -through [get_pins ${east}_nand_0/Y] -format full_clock_expanded -digits 1 \
  > $reports/early_read_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/electrical.rpt
puts [exec cat $reports/change.rpt]
