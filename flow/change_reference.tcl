# REFERENCE OF THE CHANGE FOR EQUIVALENCE
# Replays the change's connections on release 1.5.1's reference, the netlist written
# right after the spare stage, and writes it. A net that the change joins is found by
# the first cell of its driver chain that the reference holds, since the repair buffers
# between them came later and pass the same value. Any move that cannot be replayed
# stops the run.
source [file join [file dirname [info script]] platform.tcl]

read_cell_libraries
read_db $::env(LAYOUT_DIR)/3_1_spares.odb
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the reference"
  }
  return $inst
}

# A driver whose output the reference leaves open, such as a flop's scan output before
# the chains are stitched, gets the routed net's name.
proc chain_net {chain name} {
  set block [ord::get_db_block]
  foreach link [split $chain ,] {
    if {[string match port:* $link]} {
      set port [$block findBTerm [string range $link 5 end]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        return [$port getNet]
      }
      continue
    }
    set slash [string last / $link]
    set inst [$block findInst [string range $link 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $link [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      error "$link is no output in the reference"
    }
    if {[$iterm getNet] eq "NULL"} {
      if {[$block findNet $name] ne "NULL"} {
        error "$link is open in the reference and net $name is taken"
      }
      $iterm connect [odb::dbNet_create $block $name]
      puts "Opened net $name at $link"
    }
    return [$iterm getNet]
  }
  error "no driver of the chain $chain is in the reference"
}

# CONNECTIONS
set stream [open $::env(CHANGE_DIR)/connections.tsv]
gets $stream header
if {$header ne "instance\tpin\tkind\ttarget\tnet"} {
  error "connections.tsv: unexpected header"
}
set new_nets {}
set moves 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] inst_name pin kind target name
  switch -- $kind {
    net {
      if {[$block findNet $target] ne "NULL"} {
        error "net $target is already in the reference"
      }
      dict set new_nets $target [odb::dbNet_create $block $target]
    }
    new {
      if {![dict exists $new_nets $target]} {
        error "$inst_name/$pin: net $target was not created"
      }
      set net [dict get $new_nets $target]
    }
    existing {
      set net [chain_net $target $name]
    }
    default {
      error "connections.tsv: unknown kind $kind"
    }
  }
  if {$kind eq "net"} {
    continue
  }
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin in the reference"
  }
  # The spare stage marks its gates and tie nets untouchable for repair.
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  incr moves
  puts "Replayed $inst_name/$pin on [$net getName]"
}
close $stream
if {$moves == 0} {
  error "connections.tsv holds no move"
}
puts "Reference of the change: [dict size $new_nets] new nets, $moves pins moved"
write_verilog $::env(CHANGE_DIR)/reference.v
