set platform $::env(PLATFORM_DIR)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $::env(LAYOUT_VTS) $::env(CLOCK_VT)] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# The scratch DEF holds every net that keeps its wiring as a special net, which the router leaves
# exactly as it is. Routing the touched nets in the routed database instead moves their neighbours
# and the clock trunks, and reading that database here crashes.
read_def $::env(ECO_SCRATCH_DEF)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set reports $::env(ECO_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# nets to route
proc unrouted_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set nets [unrouted_nets]
foreach name $nets {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    error "regular net $name already has wiring in $::env(ECO_SCRATCH_DEF)"
  }
}
if {![llength $nets]} {
  error "$::env(ECO_SCRATCH_DEF) has no regular net to route"
}
puts "nets to route: [llength $nets]"

global_route -congestion_report_file $reports/eco_route_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# antennas
# A repair may only bridge the touched nets with metal, since a metal-only ECO adds no cell.
set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
  puts "antenna violations after the repair: $antennas"
}

# checks
proc count_violations {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$file: no violation could be read from a report that is not empty"
  }
  return $count
}

set violations [count_violations $reports/eco_route_drc.rpt]
set opens {}
foreach name $nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend opens $name
  }
}
set out [open $reports/eco_route_nets.txt w]
puts $out [join [lsort $nets] \n]
close $out

write_def $::env(ECO_ROUTED_DEF)

set out [open $reports/eco_route.rpt w]
puts $out "nets routed: [llength $nets]"
puts $out "nets left without wiring: [llength $opens] [lsort $opens]"
puts $out "DRC violations: $violations"
puts $out "antenna violations: $antennas"
puts $out "cells before and after: $cells_before [llength [$block getInsts]]"
close $out

if {[llength [$block getInsts]] != $cells_before} {
  error "the route changed the number of cells from $cells_before to [llength [$block getInsts]]"
}
if {[llength $opens]} {
  error "[llength $opens] nets left without wiring: [lrange [lsort $opens] 0 9]"
}
if {$violations > 0} {
  error "$violations DRC violations left, see $reports/eco_route_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations left, see $reports/eco_route_antenna.rpt"
}
