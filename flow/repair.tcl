source flow/scenes.tcl
read_db $::env(FLOW_DIR)/9_scan_order.odb
read_scenes
source flow/wire_rc.tcl
lassign [split $::env(CLOCK_LAYERS) -] trunk_bottom trunk_top
set_wire_rc -clock -layer $trunk_bottom
set_dont_use [concat $::env(LAYOUT_DONT_USE) *_ASAP7_75t_$::env(CLOCK_VT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# setup, then hold, over both modes and corners
# In shift mode every domain runs on scan_clk, so paths between domains, which the functional
# mode leaves without a hold check, are timed on one clock across trees of different insertion.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_scene_slack $reports/10_slack.rpt
report_checks -path_delay max -scene func_slow -group_path_count 5 -format end > $reports/10_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/10_hold_ends.rpt

global_connect
write_db $::env(FLOW_DIR)/10_repair.odb
write_def $::env(FLOW_DIR)/10_repair.def
