# the block's own paths at one corner, for the comparison with its timing model
source flow/corner_libraries.tcl
read_db $::env(ROUTED_DB)

set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
read_spef $::env(FLOW_DIR)/final.spef

# setup and hold from each input, late and early to each output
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
