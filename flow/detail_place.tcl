source flow/libraries.tcl
read_db $::env(FLOW_DIR)/7_scan_chains.odb
read_sdc $::env(SDC_FUNC)
source flow/wire_rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

estimate_parasitics -placement
repair_design
repair_tie_fanout

# setup repair; hold waits for the clock tree
repair_timing -setup -setup_margin 10

# Setup repair may take the buffer behind an input port into the logic that it drives, so such a
# port gets a buffer of its own again, next to its pin, of the kind that buffer_ports gave it. A
# buffer, an inverter or a register may take a port; the clock ports keep their muxes, and case
# analysis holds scan_mode.
set port_buffer BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT"
      || [$term getName] in {clk_core clk_hif clk_ring scan_clk scan_mode}} {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend logic [$inst getName]
    }
  }
  if {[llength $logic] == 0} {
    continue
  }
  set box [$term getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set name [string map {[ _ ] _} [$term getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_net
  puts "port [$term getName] drove [join $logic { }], buffered again"
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
write_db $::env(FLOW_DIR)/8_detail_place.odb
write_def $::env(FLOW_DIR)/8_detail_place.def
