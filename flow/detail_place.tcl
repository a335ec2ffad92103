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
