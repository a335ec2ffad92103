set corner $::env(CLOCK_CORNER)
set ::env(HANDOFF_CORNER) $corner
source flow/corner_libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)

set out [open $::env(CLOCK_REPORT) w]
proc line {text} {
  puts $::out $text
  puts $text
}

# SRAM paths with the constraints' derates
proc worst {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc path_line {label path} {
  if {$path eq ""} {
    error "no timed path for $label"
  }
  line [format "%-40s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set store [get_cells -quiet u_store.*u_mem]
set manifest [get_cells -quiet u_manifest.*u_mem]
if {[llength $store] == 0 || [llength $manifest] == 0} {
  error "no store or manifest SRAM in the design"
}
line "corner $corner"
if {$corner eq "SS"} {
  path_line "store read, setup" [worst [find_timing_paths -from $store -path_delay max -group_path_count 1]]
  path_line "manifest read, setup" [worst [find_timing_paths -from $manifest -path_delay max -group_path_count 1]]
  path_line "store inputs, setup" [worst [find_timing_paths -to $store -path_delay max -group_path_count 1]]
  path_line "manifest inputs, setup" [worst [find_timing_paths -to $manifest -path_delay max -group_path_count 1]]
}
path_line "store inputs, hold" [worst [find_timing_paths -to $store -path_delay min -group_path_count 1]]
path_line "manifest inputs, hold" [worst [find_timing_paths -to $manifest -path_delay min -group_path_count 1]]

# nominal clock arrivals
unset_timing_derate
set registers {}
set macros {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  if {[string match *u_mem/* [get_full_name $pin]]} {
    lappend macros [list [get_full_name $pin] $value]
  } else {
    lappend registers $value
  }
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
  error "no clk_core register or macro clock pin"
}
set registers [lsort -real $registers]
set sum 0.0
foreach value $registers {
  set sum [expr {$sum + $value}]
}
line [format "registers: %d clock pins, earliest %.1f, mean %.1f, latest %.1f ps" [llength $registers] \
  [lindex $registers 0] [expr {$sum / [llength $registers]}] [lindex $registers end]]
set latest [lindex $registers end]
foreach macro [lsort -index 0 $macros] {
  lassign $macro name value
  line [format "  %-40s %8.1f ps" $name $value]
  set latest [expr {max($latest, $value)}]
}
line [format "latest sink, macro pins included: %.1f ps" $latest]
close $out
