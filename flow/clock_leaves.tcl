source flow/libraries.tcl
read_db $::env(FLOW_DIR)/9_clock_tree.odb

set block [ord::get_db_block]

proc place_of {inst} {
  set box [$inst getBBox]
  return [format "%.3f\t%.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# the clock input that the tree drives; other cells (the clock muxes) are roots
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

set table [open $::env(FLOW_DIR)/clock_leaves.tsv w]
puts $table "kind\tname\tdriver\tx\ty"

# leaf driver of every scan flop
set pending {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstDriverInst] eq "NULL"} {
    error "[$inst getName]/CLK has no driving cell"
  }
  set leaf [$net getFirstDriverInst]
  puts $table "flop\t[$inst getName]\t[$leaf getName]\t[place_of $inst]"
  dict set pending [$leaf getName] $leaf
}

# clock cells from the leaves up to the roots
set written {}
while {[dict size $pending] > 0} {
  set name [lindex [dict keys $pending] 0]
  set inst [dict get $pending $name]
  dict unset pending $name
  dict set written $name 1
  set parent -
  set input [clock_input $inst]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstDriverInst] ne "NULL"} {
    set driver [[$input getNet] getFirstDriverInst]
    set parent [$driver getName]
    if {![dict exists $written $parent]} {
      dict set pending $parent $driver
    }
  }
  puts $table "clock\t$name\t$parent\t[place_of $inst]"
}
close $table
puts "clock cells above the scan flops: [dict size $written]"
