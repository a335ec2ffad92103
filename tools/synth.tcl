set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner libraries
# The macros come last because the first library sets the units (ps, fF) and theirs are in ns and pF.
set libs {}
foreach vt $::env(SYNTH_VTS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair by name with the RTL and keep their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hand-written XOR networks (the CRC) are rebuilt as trees; written link by link they are far too deep
set_design_rules -rebuild {parities chains}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
