source flow/scenes.tcl
read_db $::env(FLOW_DIR)/8_detail_place.odb

# The clock tree's threshold voltage joins the design here, after the database, which had barred
# its cells for want of their masters.
read_lef -library $platform/lef/asap7sc7p5t_28_$::env(CLOCK_VT)_1x_220121a.lef
unset_dont_use *_ASAP7_75t_$::env(CLOCK_VT)

read_scenes
set_scene func_slow
source flow/wire_rc.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The platform's clock wire value is an average over all layers, so the tree is planned with the
# resistance of the lower trunk layer.
lassign [split $::env(CLOCK_LAYERS) -] trunk_bottom trunk_top
set_wire_rc -clock -layer $trunk_bottom

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock muxes beside their ports
# Each domain clock passes its port buffer and its scan mux right behind the port, so the tree
# starts at the mux output and the port wire needs no tree of its own. The mux's select inputs
# come from one small inverter of scan_mode, and case analysis keeps their nets out of repair, so
# a far mux gets a strong buffer of its own beside that driver.
set skipped {}
set port_nets {}
foreach port {clk_core clk_hif clk_ring scan_clk} {
  lappend port_nets [[$block findBTerm $port] getNet]
}
foreach port {clk_core clk_hif clk_ring} {
  set term [$block findBTerm $port]
  set muxes [lsort -unique [lmap iterm [[$term getNet] getITerms] {[$iterm getInst] getName}]]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells, one clock mux expected"
  }
  set mux [$block findInst [lindex $muxes 0]]
  set clock_mux($port) $mux
  lassign [centre [$term getBBox]] x y
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
  puts "clock mux of $port: [$mux getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -net $port -buffer_cell $::env(CLOCK_PORT_BUFFER) -location $location \
    -buffer_name ${port}_port -net_name ${port}_port
  set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
  lappend skipped $port [[[$buffer findITerm Y] getNet] getName]
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $port_nets $net] >= 0} {
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver eq $buffer} {
      continue
    }
    lassign [centre [$driver getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $::env(CLOCK_SELECT_REACH)]} {
      insert_buffer -load_pins [list [$mux getName]/[[$iterm getMTerm] getName]] -buffer_cell $::env(CLOCK_SELECT_BUFFER) \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name ${port}_select -net_name ${port}_select
    }
  }
}
detailed_placement
set_cts_config -skip_nets $skipped

# SRAM clock pins leave the tree
# The tree builder would put the six SRAMs on a macro tree of their own, balanced apart from the
# registers; they are hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
      error "[$inst getName]/clk is not connected"
    }
    lappend sram_pins $inst
    $pin disconnect
  }
}
if {[llength $sram_pins] != 6} {
  error "[llength $sram_pins] SRAM clock pins found, six expected"
}

# trees
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -apply_ndr none {*}$::env(CLOCK_TREE_OPTIONS)

# SRAM clock pins on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the net that feeds
# the nearest register leaf buffer of clk_core, so that it is clocked at that leaf's arrival.
# Only leaves that reach the clk_core mux through buffers alone qualify, since a leaf behind a
# clock gate would gate the SRAM too.
proc ungated_from {inst root} {
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$driver eq $root} {
      return 1
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated_from $inst $clock_mux(clk_core)]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}

set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_clocks 0
foreach inst $sram_pins {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_core leaf buffer found for [$inst getName]"
  }
  set name sram_clock_[incr sram_clocks]
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s beside %s, %.1f um away" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# trunks: clock nets that reach only other clock buffers
# CLOCK_LAYERS keeps these nets on the trunk layers; the rule doubles their width and spacing there.
create_ndr -name clock_trunk -width "$trunk_bottom:$trunk_top *2" -spacing "$trunk_bottom:$trunk_top *2"
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr sinks
      }
    }
  }
  if {$sinks == 0 && $buffers > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunks: $trunks"

# timing with the tree, both modes
estimate_parasitics -placement
set_scene func_slow
report_clock_skew > $reports/9_clock_skew.rpt

# shift-mode balance
# In shift mode scan_clk drives all three trees, and paths between domains get a hold check that
# the functional mode cuts. The tree builder balances the trees through scan_clk; a clk_hif or
# clk_ring tree that still arrives a step or more before clk_core is delayed at its root, so that
# hold cells are not spent on the difference.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach clock {clk_core clk_hif clk_ring} {
  set domain_sinks($clock) [all_registers -clock [get_clocks $clock] -clock_pins]
}
set delay_buffer [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
foreach clock {clk_hif clk_ring} {
  set mux [$block findInst [lindex [lsort -unique [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {[$iterm getInst] getName}]] 0]]
  set root_net [[$mux findITerm Y] getNet]
  set added 0
  while 1 {
    set_scene shift_slow
    set gap [expr {[mean_arrival $domain_sinks(clk_core)] - [mean_arrival $domain_sinks($clock)]}]
    if {$gap < $::env(CLOCK_BALANCE_STEP)} {
      break
    }
    set buffer [odb::dbInst_create $block $delay_buffer ${clock}_delay_[incr added]]
    set net [odb::dbNet_create $block ${clock}_delay_${added}_net]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set box [$mux getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay buffers at the root, %.1f ps below clk_core in shift mode" $clock $added $gap]
}
detailed_placement
estimate_parasitics -placement
set_scene func_slow

# scheduled skew
# Only the SRAM clock pins may be clocked early, and only for the two read paths below. Their
# slow-corner setup slack decides it: a path that meets its clock with OFFSET_MIN_SLACK to spare
# gets no offset, and one that does not stops the flow until an offset is chosen for it.
set offsets [open $::env(OFFSETS_FILE) w]
puts $offsets "# generated by flow/clock_tree.tcl from the slow-corner setup slack of the SRAM read paths"
puts $offsets "pin\toffset_ps\tpath"
foreach {path pattern} {
  "store read into the retransmit record" u_store.*.u_mem
  "manifest read into the store address" u_manifest.*.u_mem
} {
  set ends [find_timing_paths -from [get_cells $pattern] -path_delay max -scene func_slow -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed path from $pattern"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts [format "%s: worst setup slack %.1f ps at %s" $path $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
  if {$slack < $::env(OFFSET_MIN_SLACK)} {
    error "$path misses its margin by [format %.1f [expr {$::env(OFFSET_MIN_SLACK) - $slack}]] ps: list an early offset for it"
  }
}
close $offsets
report_scene_slack $reports/9_slack.rpt

global_connect
write_db $::env(FLOW_DIR)/9_clock_tree.odb
write_def $::env(FLOW_DIR)/9_clock_tree.def
