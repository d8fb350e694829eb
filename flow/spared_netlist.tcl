# REFERENCE NETLIST WITH THE SPARE CELLS
# Writes the netlist as it stands right after the spare stage and before global
# placement: the synthesized cells with their scan twins and the spare clusters,
# under the instance and net names that the layout keeps. Sign-off's equivalence
# compares the routed netlist with this one, since the spare stage adds registers
# that the synthesized netlist lacks. The database is only read; nothing is written
# back, so no later stage changes.
source [file join [file dirname [info script]] platform.tcl]

read_cell_libraries
read_db $::env(LAYOUT_DIR)/3_1_spares.odb
set block [ord::get_db_block]

set spare_flops 0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spare_cells
    if {[string match ${spare_prefix}_*_flop_* [$inst getName]]} {
      incr spare_flops
    }
  }
}
if {$spare_cells == 0} {
  error "3_1_spares.odb holds no spare cell"
}
puts "Reference netlist: $spare_cells spare cells, $spare_flops spare flops"
write_verilog $::env(LAYOUT_DIR)/spared.v
