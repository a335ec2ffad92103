source flow/scenes.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(ROUTED_CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
read_scenes
source $platform/setRC.tcl

set out_dir $::env(ECO_OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
source flow/eco_names.tcl

# extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_scene_slack $reports/eco_slack.rpt

# changed paths: the worst setup and hold through each touched net, in every scene
set in [open $::env(ECO_TOUCHED)]
set touched [lsearch -all -inline -not [split [read $in] \n] ""]
close $in
set out [open $reports/eco_paths.rpt w]
puts $out [format "%-44s %-11s %10s %10s" net scene setup_ps hold_ps]
foreach name $touched {
  set net [get_nets -quiet [string map {\\ ""} $name]]
  if {$net eq ""} {
    error "no net $name in the ECO's layout"
  }
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scene $scene -through $net]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts $out [format "%-44s %-11s %10s %10s" $name $scene {*}$slacks]
  }
}
close $out
foreach scene {func_slow func_fast} {
  report_checks -path_delay max -scene $scene -through [get_nets [lmap name $touched {string map {\\ ""} $name}]] \
    -fields {fanout capacitance slew} -digits 1 > $reports/eco_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -through [get_nets [lmap name $touched {string map {\\ ""} $name}]] \
    -fields {fanout capacitance slew} -digits 1 > $reports/eco_hold_$scene.rpt
}

write_db $out_dir/final.odb
write_netlists $out_dir
