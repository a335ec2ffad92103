source flow/libraries.tcl
read_db $::env(FLOW_DIR)/6_global_place.odb

set mode $::env(CHECK_MODE)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set out [open $reports/ci_$mode.rpt w]

# path exceptions, recorded as read
namespace eval exception {
  variable found {}
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command exception::sdc_$command
  proc $command {args} [string map [list @ $command] {
    lappend exception::found [list @ [dict get [info frame -1] cmd] $args]
    exception::sdc_@ {*}$args
  }]
}
read_sdc $::env(CHECK_SDC)

set sdc_file [open $::env(CHECK_SDC)]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
proc sdc_line {text} {
  set index [lsearch -exact [lmap line $::sdc_lines {string trim $line}] [string trim [lindex [split $text \n] 0]]]
  return [expr {$index < 0 ? "?" : "[file tail $::env(CHECK_SDC)]:[expr {$index + 1}]"}]
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "clock_source [get_full_name $source]"
  }
}

# scan pins stay open until the chains are stitched
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        puts $out "unstitched [get_full_name [get_cells [$inst getName]]]/$pin"
      }
    }
  }
}

check_setup -verbose > $reports/ci_${mode}_setup.rpt

# An exception that cuts hold or bounds setup is looked up among the late paths, a whole false
# path among the untimed ones.
foreach record $exception::found {
  lassign $record command text words
  set where [sdc_line $text]
  set options {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend options $word [lindex $words [incr index]]
    }
  }
  if {$command eq "set_false_path" && "-hold" ni $words && "-setup" ni $words} {
    lappend options -unconstrained
  }
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1]
  puts $out "exception $command $where paths [llength $ends]"
}

# macros
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo
        && [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      lappend faults "row [$row getName] within the halo"
      break
    }
  }
  puts $out "macro [$inst getName] [expr {[llength $faults] ? [join $faults {, }] : {ok}}]"
}

# supplies
# Cells are not on their rows before detailed placement, so the grid is checked as a floorplan.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts $out "supply_pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts $out "supply $net broken: [string map {\n { }} $message]"
  } else {
    puts $out "supply $net connected"
  }
}
close $out
