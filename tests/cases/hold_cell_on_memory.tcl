source [file join $::env(PROJECT_DIR) flow platform.tcl]

read_cell_libraries
read_db $::env(HOLD_CELL_DATABASE)

# deliberate test fault: the buffer before a data macro's write data pin becomes a hold buffer
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster [lindex $hold_cells end]]
set done 0
foreach inst [$block getInsts] {
  if {$done || [[$inst getMaster] getName] ne $data_macro} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $hold_master
      set done 1
      break
    }
  }
}
if {!$done} {
  error "no buffer drives a data macro pin"
}
write_db $::env(HOLD_CELL_BAD_DATABASE)
