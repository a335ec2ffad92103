source flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_power.odb
read_sdc $::env(SDC_FUNC)
source flow/wire_rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port buffers
# buffer_ports leaves out scan_mode, which case analysis holds.
buffer_ports
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_mode_port -net_name scan_mode_port

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/6_global_place_ends.rpt

# flop table for the scan chain plan
set block [ord::get_db_block]
set domains {}
foreach clock {clk_core clk_hif clk_ring} {
  foreach flop [all_registers -clock [get_clocks $clock] -cells] {
    dict set domains [get_full_name $flop] $clock
  }
}

# A flop captures a crossing when a register of another domain or a raw reset feeds its D pin.
# No chain may end on one, or scan_out would carry an unsynchronized value.
proc captures_crossing {flop domains} {
  set own [dict get $domains $flop]
  foreach start [get_fanin -to [get_pins $flop/D] -startpoints_only] {
    set inst [$start instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
      if {[string match rst_* [get_full_name $start]]} {
        return 1
      }
      continue
    }
    set name [get_full_name $inst]
    if {[dict exists $domains $name] && [dict get $domains $name] ne $own} {
      return 1
    }
  }
  return 0
}

set table [open $::env(FLOW_DIR)/scan_flops.tsv w]
puts $table "kind\tname\tx\ty\tdomain\tcrossing"
foreach port [$block getBTerms] {
  if {[string match scan_in* [$port getName]] || [string match scan_out* [$port getName]]} {
    set box [$port getBBox]
    puts $table [format "port\t%s\t%.3f\t%.3f\t-\t0" [$port getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set flop [get_full_name [get_cells $name]]
  if {![dict exists $domains $flop]} {
    error "$name is clocked by no functional clock"
  }
  set box [$inst getBBox]
  puts $table [format "flop\t%s\t%.3f\t%.3f\t%s\t%d" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [dict get $domains $flop] [captures_crossing $flop $domains]]
}
close $table

global_connect
write_db $::env(FLOW_DIR)/6_global_place.odb
write_def $::env(FLOW_DIR)/6_global_place.def
