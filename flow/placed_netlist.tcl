source flow/libraries.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb

# taps carry no logic, so the netlist for the equivalence check leaves them out
set taps {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]]} {
      lappend taps [$cell getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(FLOW_DIR)/8_detail_place.v
