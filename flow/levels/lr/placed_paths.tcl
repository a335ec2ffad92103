source flow/libraries.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb
read_sdc $::env(SDC_FUNC)
source flow/wire_rc.tcl
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set summary [open $reports/8_named_paths.rpt w]
set details $reports/8_named_paths_detail.rpt
close [open $details w]
set missing 0

# worst setup path of one selection, at SS with ideal clocks; a selection without a path fails
proc worst {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $::summary [format "%-44s %9s  %s" $name none "no path found"]
    incr ::missing
    return
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $::summary [format "%-44s %9.1f  %s -> %s" $name [get_property $path slack] $from $to]
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded >> $::details
}

puts $summary [format "%-44s %9s  %s" path slack_ps "startpoint -> endpoint"]

# the named risk paths
set store [get_cells u_store.*.u_mem]
set manifest [get_cells u_manifest.*.u_mem]
worst "store read into its register" -from $store
worst "from the store read register" -from [get_cells u_store.st_rd_data*]
worst "manifest read, worst path" -from $manifest
worst "into the store address" -to [get_pins -of_objects $store -filter "name =~ addr_in*"]
set decode [get_cells {u_ack_table.ack_*_q* u_ack_table.retire_*_q* u_ack_table.mark_*_q* u_ack_table.close_*_q*}]
set entries [get_cells {u_ack_table.g_entry*.bits_q* u_ack_table.g_entry*.tick_q* u_ack_table.g_entry*.pend_q*}]
worst "into the ack table decode" -to [get_pins -of_objects $decode -filter "name == D"]
worst "ack table decode into the entries" -from $decode -to [get_pins -of_objects $entries -filter "name == D"]

# the two one-cycle loops, both directions; scan inputs stay out
set functional_data [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
foreach {name patterns} {
  "packer choice and fill count" {u_packer.fill_q* u_packer.waiting_q* u_packer.fresh_ready*}
  "ack table read-modify-write" {u_ack_table.g_entry*.bits_q* u_ack_table.g_entry*.pend_q* u_ack_table.tail_zero_q*}
} {
  set cells [get_cells $patterns]
  set data [get_pins -of_objects $cells -filter "name == D"]
  worst "$name, within" -from $cells -to $data
  worst "$name, into" -to $data
  worst "$name, out of" -from $cells -to $functional_data
}

# the worst of the whole design, for scale
worst "whole design"
close $summary

set in [open $reports/8_named_paths.rpt]
puts [read $in]
close $in
if {$missing} {
  error "$missing named paths have no timed path"
}
