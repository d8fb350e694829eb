source [file join $::env(PROJECT_DIR) flow platform.tcl]

read_cell_libraries
read_db $::env(PORT_DATABASE)

# deliberate test fault: a write data pin of a data macro hangs on cdat_data[0]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_macro} {
    set pin [$inst findITerm {wd_in[0]}]
    set net [[$block findBTerm {cdat_data[0]}] getNet]
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    break
  }
}
write_db $::env(PORT_BAD_DATABASE)
