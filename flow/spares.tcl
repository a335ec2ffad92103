source flow/libraries.tcl
read_db $::env(FLOW_DIR)/6_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# mix
set mix {}
set in [open $::env(SPARE_MIX)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] kind master count inputs output
  if {[$db findMaster $master] eq "NULL"} {
    error "spare mix: no cell $master"
  }
  lappend mix [list $kind $master $count [expr {$inputs eq "-" ? {} : $inputs}] $output]
}
close $in

# two rows per group: flops, tie and inverters below, the gates above
set rows_of_kind {DFF 0 TIE 0 INV 0}
set group_width 0
foreach row {0 1} {
  set width 0
  foreach entry $mix {
    lassign $entry kind master count
    if {[dict exists $rows_of_kind $kind] != ($row == 0)} {
      continue
    }
    set width [expr {$width + $count * [[$db findMaster $master] getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}

# registers by domain, from the placed flop table
set registers {}
set in [open $::env(FLOW_DIR)/scan_flops.tsv]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] kind name x y domain
  if {$kind eq "flop"} {
    lappend registers [list $name [um $x] [um $y] $domain]
  }
}
close $in

# keep-outs: macros with their halo, the pin channels, the core edge
set core [$block getCoreArea]
set halo [um $::env(MACRO_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# A soft blockage bars only the global placer, so with SPARE_CHANNEL_GROUPS a group may stand in a
# channel as the registers there do.
foreach blockage [$block getBlockages] {
  if {$::env(SPARE_CHANNEL_GROUPS) && [$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}

proc row_at {x0 x1 y} {
  if {![dict exists $::rows_at $y]} {
    return NULL
  }
  foreach span [dict get $::rows_at $y] {
    lassign $span sx0 sx1 row
    if {$sx0 <= $x0 && $sx1 >= $x1} {
      return $row
    }
  }
  return NULL
}

proc fits {x y} {
  set x1 [expr {$x + $::group_width}]
  if {[overlaps $x $y $x1 [expr {$y + 2 * $::row_height}]]} {
    return 0
  }
  return [expr {[row_at $x $x1 $y] ne "NULL" && [row_at $x $x1 [expr {$y + $::row_height}]] ne "NULL"}]
}

# the nearest place that fits within half a pitch of a lattice point, else nothing
proc settle {x y} {
  if {[fits $x $y]} {
    return [list $x $y]
  }
  set step [expr {20 * $::site_width}]
  set best {}
  set best_distance inf
  for {set dy [expr {-$::pitch_y / 2}]} {$dy <= $::pitch_y / 2} {incr dy $::row_height} {
    for {set dx [expr {-($::pitch_x / 2 / $step) * $step}]} {$dx <= $::pitch_x / 2} {incr dx $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance < $best_distance && [fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# grid
# Points of the fine lattice are taken where the dense units' registers are many, and every other
# point of the coarse lattice elsewhere. A point in a keep-out moves to the nearest place in the rows
# within half a pitch.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch_x [expr {round([um $::env(SPARE_PITCH)] / double($site_width)) * $site_width}]
set pitch_y [expr {round([um $::env(SPARE_PITCH)] / double($row_height)) * $row_height}]
set dense_units $::env(SPARE_DENSE_UNITS)
set dense_count $::env(SPARE_DENSE_REGISTERS)

proc registers_near {x y half_x half_y} {
  set found {}
  foreach register $::registers {
    lassign $register name rx ry
    if {abs($rx - $x) <= $half_x && abs($ry - $y) <= $half_y} {
      lappend found $register
    }
  }
  return $found
}

proc is_dense {name} {
  foreach unit $::dense_units {
    if {[string match $unit.* $name]} {
      return 1
    }
  }
  return 0
}

set lattice {}
set points {}
set column 0
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x + $group_width <= [$core xMax]} {incr x $pitch_x} {
  set line 0
  for {set y [expr {[$core yMin] + ($pitch_y / 2 / $row_height) * $row_height}]} {$y + 2 * $row_height <= [$core yMax]} {incr y $pitch_y} {
    lappend lattice [list $x $y]
    set coarse [expr {$column % 2 == 0 && $line % 2 == 0}]
    set dense 0
    foreach register [registers_near $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]] {
      incr dense [is_dense [lindex $register 0]]
    }
    incr line
    if {!$coarse && $dense < $dense_count} {
      continue
    }
    set place [settle $x $y]
    if {[llength $place]} {
      lappend points $place
    }
  }
  incr column
}

# reach
# Every register gets a group within SPARE_REACH um, less a margin for detailed placement, and
# every CSR register SPARE_CSR_GROUPS of them. Where the lattice leaves one short, a group goes on
# the fine lattice point nearest it.
set reach_left [um [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]]
proc groups_near {x y} {
  set count 0
  foreach point $::points {
    lassign $point px py
    if {abs($px + $::group_width / 2 - $x) + abs($py + $::row_height - $y) <= $::reach_left} {
      incr count
    }
  }
  return $count
}

set added 0
set beyond {}
foreach register $registers {
  lassign $register name x y
  set least [expr {[string match $::env(SPARE_CSR_UNIT).* $name] ? $::env(SPARE_CSR_GROUPS) : 1}]
  set tried {}
  while {[groups_near $x $y] < $least} {
    set ranked {}
    foreach point $lattice {
      lassign $point px py
      if {![dict exists $tried $point]} {
        lappend ranked [list [expr {abs($px + $group_width / 2 - $x) + abs($py + $row_height - $y)}] $point]
      }
    }
    set nearest [lindex [lsort -real -index 0 $ranked] 0]
    if {![llength $nearest] || [lindex $nearest 0] > $reach_left} {
      lappend beyond $name
      break
    }
    set point [lindex $nearest 1]
    dict set tried $point 1
    set place [settle {*}$point]
    if {![llength $place] || [lsearch -exact $points $place] >= 0} {
      continue
    }
    lappend points $place
    incr added
  }
}
puts "groups added for reach: $added"
puts "registers with no place for a group within reach: [llength $beyond] [lrange $beyond 0 9]"

# clock of each group: the domain of most registers near it
set reach [um $::env(SPARE_DOMAIN_REACH)]
proc nearest_register {x y domain} {
  set best {}
  set best_distance inf
  foreach register $::registers {
    lassign $register name rx ry own
    if {$own ne $domain} {
      continue
    }
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set groups {}
foreach point $points {
  lassign $point x y
  set votes {clk_core 0 clk_hif 0 clk_ring 0}
  foreach register [registers_near $x $y $reach $reach] {
    dict incr votes [lindex $register 3]
  }
  set domain clk_core
  foreach other {clk_hif clk_ring} {
    if {[dict get $votes $other] > [dict get $votes $domain]} {
      set domain $other
    }
  }
  lappend groups [list $x $y $domain]
}

# The smaller domains take at least SPARE_DOMAIN_GROUPS groups, the ones nearest their registers.
foreach domain {clk_hif clk_ring} {
  set have 0
  foreach group $groups {
    incr have [expr {[lindex $group 2] eq $domain}]
  }
  set ranked {}
  set index 0
  foreach group $groups {
    lassign $group x y own
    if {$own eq "clk_core"} {
      lappend ranked [list [lindex [nearest_register $x $y $domain] 1] $index]
    }
    incr index
  }
  foreach pair [lsort -real -index 0 $ranked] {
    if {$have >= $::env(SPARE_DOMAIN_GROUPS)} {
      break
    }
    lset groups [lindex $pair 1] 2 $domain
    incr have
  }
}

# flops of the smaller domains within reach
# With SPARE_FLOP_REACH, every clk_hif and clk_ring register gets a spare flop of its own clock within
# that reach, less the margin: the nearest clk_core group within it changes clock, else a group is
# added on the nearest lattice point that fits.
proc nearest_group {x y domains} {
  set best -1
  set best_distance inf
  set index 0
  foreach group $::groups {
    lassign $group px py own
    set distance [expr {abs($px + $::group_width / 2 - $x) + abs($py + $::row_height - $y)}]
    if {[lsearch -exact $domains $own] >= 0 && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

set changed 0
set flop_added 0
if {$::env(SPARE_FLOP_REACH) > 0} {
  set flop_reach [um [expr {$::env(SPARE_FLOP_REACH) - $::env(SPARE_REACH_MARGIN)}]]
  foreach register $registers {
    lassign $register name x y domain
    if {$domain eq "clk_core" || [lindex [nearest_group $x $y $domain] 1] <= $flop_reach} {
      continue
    }
    lassign [nearest_group $x $y clk_core] index distance
    if {$index >= 0 && $distance <= $flop_reach} {
      lset groups $index 2 $domain
      incr changed
      continue
    }
    set ranked {}
    foreach point $lattice {
      lassign $point px py
      lappend ranked [list [expr {abs($px + $group_width / 2 - $x) + abs($py + $row_height - $y)}] $point]
    }
    set placed 0
    foreach pair [lsort -real -index 0 $ranked] {
      if {[lindex $pair 0] > $flop_reach} {
        break
      }
      set place [settle {*}[lindex $pair 1]]
      if {[llength $place] && [lsearch -exact $points $place] < 0} {
        lappend points $place
        lappend groups [list {*}$place $domain]
        incr flop_added
        set placed 1
        break
      }
    }
    if {!$placed} {
      puts "no place for a $domain spare flop within reach of $name"
    }
  }
}
puts "groups that changed clock for flop reach: $changed, added: $flop_added"

# clock net of a domain near a place: the one on the nearest register's clock pin
proc clock_net {x y domain} {
  set register [lindex [nearest_register $x $y $domain] 0]
  if {$register eq ""} {
    error "no $domain register for a spare flop"
  }
  set inst [$::block findInst [lindex $register 0]]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[lindex $register 0]/CLK is open"
  }
  return $net
}

# groups
set table [open $::env(FLOW_DIR)/spares.tsv w]
puts $table "instance\tkind\tcell\tgroup\tx\ty\tclock"
set number 0
set area 0.0
foreach group $groups {
  lassign $group x0 y0 domain
  set prefix [format spare_%03d $number]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  $tie_net setSigType SIGNAL
  set cursor [list $x0 $x0]
  foreach entry $mix {
    lassign $entry kind master count inputs output
    set row [expr {[dict exists $rows_of_kind $kind] ? 0 : 1}]
    set y [expr {$y0 + $row * $row_height}]
    set orient [[row_at $x0 [expr {$x0 + $group_width}] $y] getOrient]
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_[string tolower $kind]_$index
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation [lindex $cursor $row] $y
      $inst setPlacementStatus PLACED
      lset cursor $row [expr {[lindex $cursor $row] + [[$inst getMaster] getWidth]}]
      set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
      if {$kind eq "TIE"} {
        [$inst findITerm $output] connect $tie_net
      }
      foreach pin $inputs {
        [$inst findITerm $pin] connect $tie_net
      }
      set clock -
      if {$kind eq "DFF"} {
        [$inst findITerm CLK] connect [clock_net $x0 $y0 $domain]
        set clock $domain
      } else {
        $inst setDoNotTouch 1
      }
      puts $table [format "%s\t%s\t%s\t%03d\t%.3f\t%.3f\t%s" $name $kind $master $number \
        [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}] $clock]
    }
  }
  incr number
}
close $table

# report
# The starting utilization counts as the floorplan does: synthesized cells, scan twins and macros
# over the core, read from the outline's header.
set in [open $::env(FLOW_DIR)/outline.tcl]
set header [read $in]
close $in
if {![regexp {# cells ([\d.]+) um2, scan twins ([-+\d.]+) um2, macros ([\d.]+) um2} $header -> cells twins macros]} {
  error "no cell area in $::env(FLOW_DIR)/outline.tcl"
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set start [expr {$cells + $twins + $macros}]
set without [expr {$start / $core_area}]
set with [expr {($start + $area) / $core_area}]
set low [expr {$::env(CORE_UTILIZATION) - $::env(UTILIZATION_TOLERANCE)}]
set high [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]

set per_domain {clk_core 0 clk_hif 0 clk_ring 0}
foreach group $groups {
  dict incr per_domain [lindex $group 2]
}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set out [open $reports/6_spares.rpt w]
puts $out [format "groups %d (clk_core %d, clk_hif %d, clk_ring %d), pitch %.3f x %.3f um" $number \
  [dict get $per_domain clk_core] [dict get $per_domain clk_hif] [dict get $per_domain clk_ring] \
  [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}]]
puts $out [format "spare area %.2f um2, %.3f um2 a group" $area [expr {$number ? $area / $number : 0}]]
puts $out [format "starting utilization without spares %.2f%%" [expr {100 * $without}]]
puts $out [format "starting utilization with spares %.2f%%, band %.2f%% to %.2f%%" [expr {100 * $with}] \
  [expr {100 * $low}] [expr {100 * $high}]]
close $out
set in [open $reports/6_spares.rpt]
puts [read $in]
close $in

if {$with < $low || $with > $high} {
  error "starting utilization with spares out of its band"
}
if {$number == 0} {
  error "no spare group fits"
}

global_connect
write_db $::env(FLOW_DIR)/6_spares.odb
write_def $::env(FLOW_DIR)/6_spares.def
