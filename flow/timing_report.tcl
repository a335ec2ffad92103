source flow/libraries.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb
read_sdc $::env(CHECK_SDC)
source flow/wire_rc.tcl
estimate_parasitics -placement

set mode $::env(CHECK_MODE)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# slack by path group, at SS
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups {path delay}
set out [open $reports/8_timing_$mode.rpt w]
puts $out [format "%-12s %9s %10s %12s %8s" group endpoints wns_ps tns_ps failing]
foreach group $groups {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {[llength $ends]} {
    puts $out [format "%-12s %9d %10.1f %12.1f %8d" [string map {{ } _} $group] [llength $ends] $worst $total $failing]
  }
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $reports/8_paths_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical_$mode.rpt
