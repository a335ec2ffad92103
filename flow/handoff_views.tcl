source flow/scenes.tcl
read_db $::env(FLOW_DIR)/12_detail_route.odb
read_scenes

set handoff $::env(HANDOFF_DIR)
write_abstract_lef $handoff/$::env(DESIGN_TOP).lef
foreach mode {func shift} {
  write_sdc -mode $mode $handoff/$::env(DESIGN_TOP)_$mode.sdc
}
