source flow/scenes.tcl
read_db $::env(LOOP_DB)
read_scenes
read_spef $::env(LOOP_SPEF)

set report [open $::env(LOOP_REPORT) w]
set failed 0

proc say {line} {
  puts $::report $line
  puts $line
}

# worst path of one direction; a missing path fails the report
proc worst {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    incr ::failed
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the two one-cycle loops of the requirements
set loops {
  "packer choice and fill count" {u_packer.fill_q* u_packer.waiting_q* u_packer.fresh_ready*}
  "ack table read-modify-write" {u_ack_table.g_entry*.bits_q* u_ack_table.g_entry*.pend_q* u_ack_table.tail_zero_q*}
}

# scan inputs are left out: their paths are the chains, not the loops
set functional_data [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

say [format "%-30s %-8s %-6s %9s  %s" loop path check slack_ps "startpoint -> endpoint"]
foreach {name patterns} $loops {
  set cells [get_cells $patterns]
  if {[llength $cells] == 0} {
    error "no register of the loop $name matches $patterns"
  }
  set data [get_pins -of_objects $cells -filter "name == D"]
  foreach {check delay scene} {setup max func_slow hold min func_fast} {
    foreach {direction args} [list \
        within [list -from $cells -to $data] \
        into [list -to $data] \
        "out of" [list -from $cells -to $::functional_data]] {
      lassign [worst $delay $scene {*}$args] slack from to
      if {$slack eq ""} {
        say [format "%-30s %-8s %-6s %9s  %s" $name $direction $check "none" "no path found"]
        continue
      }
      say [format "%-30s %-8s %-6s %9.1f  %s -> %s" $name $direction $check $slack $from $to]
    }
  }
  say "$name: [llength $cells] registers"
}
close $report
if {$failed} {
  error "$failed loop directions have no timed path"
}
