source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(LAYOUT_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

# outline
source $::env(FLOW_DIR)/outline.tcl
source $platform/openRoad/make_tracks.tcl

report_design_area
write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
