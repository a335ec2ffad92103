source flow/scenes.tcl
read_db $::env(ECO_START_DB)
read_scenes
source $platform/setRC.tcl
set_dont_use [concat $::env(LAYOUT_DONT_USE) *_ASAP7_75t_$::env(CLOCK_VT)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set out_dir $::env(ECO_OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]

source flow/eco_names.tcl

# spare kinds
# A change written for the metal-only ECO names the kinds of the spare mix, so each kind stands for
# its master here. A spare flop becomes a new flop of the spare's master beside the register that its
# D names, on that register's clock leaf, with SI and SE tied low as a spare's are.
set spare_masters {}
set spare_outputs {}
set in [open $::env(SPARE_MIX)]
set number 0
while {[gets $in line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5 || [$db findMaster [lindex $fields 1]] eq "NULL"} {
    error "$::env(SPARE_MIX) line $number: no kind and master in '$line'"
  }
  dict set spare_masters [lindex $fields 0] [lindex $fields 1]
  dict set spare_outputs [lindex $fields 0] [lindex $fields 4]
}
close $in
if {![dict size $spare_masters]} {
  error "$::env(SPARE_MIX) lists no spare kind"
}

# change file
# Every INSTANCE/PIN is looked up before any edit, so a reference names the net that the pin has in
# the released layout. Words without a slash are the ECO's own nets and must start with eco_.
set cells {}
set flops {}
set connects {}
set removes {}
set old_nets {}

# registers of a clock, in the functional mode
proc clock_registers {clock} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "no clock $clock"
  }
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set names [string map {\\ ""} [get_full_name $cell]] 1
  }
  return $names
}

# cell NAME DFF clock=CLOCK D=NET [QN=NET] [near=INSTANCE/PIN]: the flop goes beside the register that
# near names, else the one whose pin D names, and that register must be one of CLOCK
proc read_flop {number name pins} {
  set clock ""
  set near ""
  set given {}
  foreach pin $pins {
    if {![regexp {^([^=]+)=([^=]+)$} $pin -> terminal reference]} {
      error "line $number: $pin is no PIN=NET"
    }
    if {$terminal eq "clock"} {
      set clock $reference
      continue
    }
    if {$terminal eq "near"} {
      set near $reference
      continue
    }
    if {$terminal ni {D QN}} {
      error "line $number: a spare flop takes D and QN only, not $terminal"
    }
    dict set given $terminal $reference
    if {[string first / $reference] >= 0} {
      dict set ::old_nets $reference [[find_pin $reference] getNet]
    }
  }
  if {$clock eq ""} {
    error "line $number: $name needs clock=CLOCK"
  }
  if {$near eq "" && [dict exists $given D]} {
    set near [dict get $given D]
  }
  if {![dict exists $given D] || [string first / $near] < 0} {
    error "line $number: D of $name must name a pin of the register beside which it is placed, or near= one"
  }
  set register [[find_pin $near] getInst]
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "line $number: [$register getName] has no clock pin"
  }
  if {![dict exists [clock_registers $clock] [string map {\\ ""} [$register getName]]]} {
    error "line $number: [$register getName] is no register of $clock"
  }
  return [list $name $given [$clock_pin getNet] $register]
}

set in [open $::env(ECO_CHANGES)]
set number 0
while {[gets $in line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set words [lassign $words verb]
  switch -- $verb {
    cell {
      set pins [lassign $words name master]
      if {$master eq "TIE"} {
        error "line $number: spare kind TIE can't be added as a new cell"
      }
      if {$master eq "DFF"} {
        lappend flops [read_flop $number $name $pins]
        continue
      }
      if {[dict exists $spare_masters $master]} {
        set master [dict get $spare_masters $master]
      }
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} {
        error "line $number: no cell or spare kind $master"
      }
      set given {}
      foreach pin $pins {
        if {![regexp {^([^=]+)=([^=]+)$} $pin -> terminal reference]} {
          error "line $number: $pin is no PIN=NET"
        }
        if {[$cell_master findMTerm $terminal] eq "NULL"} {
          error "line $number: $master has no pin $terminal"
        }
        lappend given $terminal
        if {[string first / $reference] >= 0} {
          dict set old_nets $reference [[find_pin $reference] getNet]
        }
      }
      foreach mterm [$cell_master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni $given} {
          error "line $number: input [$mterm getName] of $master is not given"
        }
      }
      lappend cells [list $name $master $pins]
    }
    connect {
      lassign $words reference net
      find_pin $reference
      lappend connects [list $reference $net]
    }
    remove {
      find_instance [lindex $words 0]
      lappend removes [lindex $words 0]
    }
    default {
      error "line $number: unknown statement $verb"
    }
  }
}
close $in

proc eco_net {name} {
  if {![string match eco_* $name]} {
    error "new net $name must start with eco_"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "new net $name has the name of a cell"
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc reference_net {reference} {
  if {[string first / $reference] >= 0} {
    return [dict get $::old_nets $reference]
  }
  return [eco_net $reference]
}

# edits, inside an incremental routing session
remove_fillers
global_route -start_incremental

set touched {}
set added {}
set flops_added {}
foreach cell $cells {
  lassign $cell name master pins
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "cell $name has the name of a cell or net"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pin $pins {
    lassign [split $pin =] terminal reference
    set net [reference_net $reference]
    [$inst findITerm $terminal] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# new flops beside their registers, each with a tie cell of its own for SI and SE
# The register's clock leaf is routed again with the new sink on it, which a mapped spare flop, already
# on a leaf, does not need.
set tie_master [dict get $spare_masters TIE]
set tie_pin [dict get $spare_outputs TIE]
foreach flop $flops {
  lassign $flop name given clock_net register
  foreach taken [list $name ${name}_tie ${name}_low] {
    if {[$block findInst $taken] ne "NULL" || [$block findNet $taken] ne "NULL"} {
      error "cell $name: $taken is the name of a cell or net"
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters DFF]] $name]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  $low setSigType SIGNAL
  [$tie findITerm $tie_pin] connect $low
  [$inst findITerm SI] connect $low
  [$inst findITerm SE] connect $low
  [$inst findITerm CLK] connect $clock_net
  dict for {terminal reference} $given {
    set net [reference_net $reference]
    [$inst findITerm $terminal] connect $net
    dict set touched [$net getName] 1
  }
  dict set touched ${name}_low 1
  dict set touched [$clock_net getName] 1
  lassign [$register getLocation] x y
  foreach cell [list $inst $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  lappend added $inst $tie
  lappend flops_added $inst $tie
}
foreach connect $connects {
  lassign $connect reference name
  set iterm [find_pin $reference]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $name]
  dict set touched $name 1
}
set removed {}
foreach name $removes {
  set inst [find_instance $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# new cells start at the middle of the placed cells they connect to, and take a place beside them
set unplaced {}
foreach inst $added {
  if {[lsearch -exact $flops_added $inst] < 0} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells connect to no placed cell"
  }
  set unplaced $left
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

# A change of many cells is sized on the placed layout, since its cells lie far apart beside the
# registers they read. Only the new cells may change, and only their masters, so no net moves.
if {[info exists ::env(ECO_RESIZE)] && $::env(ECO_RESIZE) ne ""} {
  source flow/wire_rc.tcl
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst $added {
    if {[lsearch -exact $flops_added $inst] < 0} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  estimate_parasitics -placement
  repair_timing -setup -sequence "size vt_swap" -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -setup_margin $::env(SETUP_MARGIN)
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# only the touched nets lose their wires
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# extraction and timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
lassign [report_scene_slack $reports/eco_slack.rpt] worst_setup worst_hold

set out [open $reports/eco_function.rpt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "added    %s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach connect $connects {
  puts $out "connected [lindex $connect 0] to [lindex $connect 1]"
}
foreach line $removed {
  puts $out "removed  $line"
}
puts $out "nets rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $out "rerouted $name"
}
puts $out "antenna violations: $antennas"
puts $out [format "slack: setup %.1f ps, hold %.1f ps (worst of four scenes)" $worst_setup $worst_hold]
close $out

global_connect
write_db $out_dir/eco.odb
write_def $out_dir/final.def
write_netlists $out_dir
