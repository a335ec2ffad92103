# the timing model alone under the hand-off SDC of its mode and corner, as a top would first read it
source flow/corner_libraries.tcl
read_liberty $::env(HANDOFF_DIR)/$::env(DESIGN_TOP)_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER).lib
read_verilog $::env(CONTEXT_NETLIST)
link_design $::env(DESIGN_TOP)_context

read_sdc $::env(COMPARE_SDC)

set report $::env(COMPARE_REPORT)
file delete $report
foreach port $::env(COMPARE_INPUTS) {
  foreach side {max min} {
    report_checks -path_delay $side -from [get_ports $port] -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
  }
}
foreach port $::env(COMPARE_OUTPUTS) {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_ports $port] -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
  }
}
