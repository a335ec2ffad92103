source flow/libraries.tcl
read_db $::env(FLOW_DIR)/9_clock_tree.odb

set block [ord::get_db_block]

# chain plan by clock leaf
source $::env(FLOW_DIR)/scan_order_plan.tcl

# restitching: only SI pins and the scan_out port buffers move, no cell is placed again
set released {}
set stitched 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out domain flops
  set net [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "no flop $name"
    }
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
      lappend released [[$pin getNet] getName]
      $pin disconnect
    }
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "$name/QN is not connected"
    }
    incr stitched
  }
  set driver [[[$block findBTerm $scan_out] getNet] getFirstDriverInst]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$scan_out is not driven by a port buffer"
  }
  set input [$driver findITerm A]
  if {[$input getNet] ne $net} {
    lappend released [[$input getNet] getName]
    $input disconnect
    $input connect $net
  }
}
puts "flops restitched: $stitched"

# Buffers that repair put on the old scan paths may now drive nothing; they go, with their nets,
# back to the first cell that still has a load.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed 0
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend released [$input getName]
  }
}
puts "idle scan path buffers removed: $removed"

# check by query: every flop on one chain, and leaf changes counted on the database
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is in no chain"
  }
}

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set changes 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out domain flops
  set flop [next_flop [[$block findBTerm $scan_in] getNet]]
  set count 0
  set chain_changes 0
  set leaf ""
  while {$flop ne "NULL" && $count <= [llength $flops]} {
    incr count
    set flop_leaf [[[$flop findITerm CLK] getNet] getFirstDriverInst]
    if {$leaf ne "" && $flop_leaf ne $leaf} {
      incr chain_changes
    }
    set leaf $flop_leaf
    set net [[$flop findITerm QN] getNet]
    set flop [next_flop $net]
  }
  set port_net [[$block findBTerm $scan_out] getNet]
  if {$count != [llength $flops] || [[[$port_net getFirstDriverInst] findITerm A] getNet] ne $net} {
    error "$scan_in: $count flops traced to [$net getName], [llength $flops] planned up to $scan_out"
  }
  puts "$scan_in $domain: $count flops, $chain_changes leaf changes"
  incr changes $chain_changes
}
puts "leaf changes between chain neighbours: $changes"

global_connect
write_db $::env(FLOW_DIR)/9_scan_order.odb
write_def $::env(FLOW_DIR)/9_scan_order.def
