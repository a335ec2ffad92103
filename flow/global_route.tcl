source flow/scenes.tcl
read_db $::env(FLOW_DIR)/10_repair.odb
read_scenes
source flow/wire_rc.tcl
set_dont_use [concat $::env(LAYOUT_DONT_USE) *_ASAP7_75t_$::env(CLOCK_VT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set reports $::env(FLOW_DIR)/reports
file mkdir $reports

global_route -congestion_report_file $reports/11_congestion.rpt -verbose

# timing on the routes
estimate_parasitics -global_routing
report_scene_slack $reports/11_slack_before_repair.rpt

# repair on the routes, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/11_congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
lassign [report_scene_slack $reports/11_slack.rpt] worst_setup worst_hold

# Global routing stops on overflow by itself; a layout that misses its clock here is not routed
# in detail either, since the router gains little and costs the most time.
if {$worst_setup < -$::env(ROUTE_SETUP_MISS) || $worst_hold < -$::env(ROUTE_HOLD_MISS)} {
  error "setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps on the global routes: too far from closure to route"
}
report_checks -path_delay max -scene func_slow -group_path_count 5 -format end > $reports/11_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/11_hold_ends.rpt

global_connect
write_db $::env(FLOW_DIR)/11_global_route.odb
write_def $::env(FLOW_DIR)/11_global_route.def
