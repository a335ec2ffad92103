source flow/libraries.tcl
read_db $::env(FLOW_DIR)/6_spares.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]

# chain plan
source $::env(FLOW_DIR)/scan_plan.tcl

proc output_net {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return [$pin getNet]
}

# stitching
# The last QN takes over the scan_out port buffer, which the RTL drove from a tie cell.
set stitched 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out domain flops
  set net [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "no flop $name"
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    incr stitched
  }
  set port_net [[$block findBTerm $scan_out] getNet]
  set driver [$port_net getFirstDriverInst]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$scan_out is not driven by a port buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
}
puts "flops stitched: $stitched"

foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# spare flops stay out of the chains, with SI and SE tied
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is in no chain"
  }
}

# scan_en tree
# The SE pins are halved across the longer side of their box until a group holds at most
# tree_fanout pins. Each group gets a buffer at its centre, and the buffers are grouped the same
# way, level by level, up to the scan_en port.
set tree_fanout 24
set tree_buffer [$db findMaster BUFx4_ASAP7_75t_R]

proc place_of {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc groups {iterms fanout} {
  if {[llength $iterms] <= $fanout} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [place_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wide ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [place_of $iterm] $index] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set middle [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 $middle-1] $fanout] [groups [lrange $sorted $middle end] $fanout]]
}

set loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend loads [$inst findITerm SE]
  }
}
set level 0
while {[llength $loads] > $tree_fanout} {
  incr level
  set inputs {}
  foreach group [groups $loads $tree_fanout] {
    set name scan_en_tree_${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block $tree_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [place_of $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  puts "scan_en tree level $level: [llength $inputs] buffers"
  set loads $inputs
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm $loads {
  $iterm connect $scan_enable
}

# Case analysis keeps scan_en out of the port buffering after global placement, so the port gets
# its buffer here, ahead of the tree and the clock gates that it drives directly.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port

detailed_placement
check_placement

global_connect
write_db $::env(FLOW_DIR)/7_scan_chains.odb
write_def $::env(FLOW_DIR)/7_scan_chains.def
