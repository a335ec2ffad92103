source flow/libraries.tcl
read_db $::env(ECO_START_DB)

set out_dir $::env(ECO_OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# mix
set kinds {}
set in [open $::env(SPARE_MIX)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] kind master count inputs output
  dict set kinds $kind [list $master [expr {$inputs eq "-" ? {} : $inputs}] $output]
}
close $in

# spare flops by clock, from the base's spare list
set spare_clock {}
set in [open $::env(ECO_SPARES)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] name kind master group x y clock
  dict set spare_clock $name $clock
}
close $in

source flow/eco_names.tcl

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_*_tie [$net getName]]}]
}

# change file, read and checked whole before any edit
set cells {}
set connects {}
set old_nets {}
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
      set pins [lassign $words name kind]
      if {![dict exists $kinds $kind] || $kind eq "TIE"} {
        error "line $number: $kind is no kind of the spare mix"
      }
      lassign [dict get $kinds $kind] master inputs output
      set clock -
      set nears {}
      set given {}
      set connections {}
      foreach pin $pins {
        lassign [split $pin =] terminal reference
        if {$terminal eq "clock"} {
          set clock $reference
          continue
        }
        if {$terminal eq "near" && $kind eq "DFF"} {
          find_pin $reference
          lappend nears $reference
          continue
        }
        if {[[$db findMaster $master] findMTerm $terminal] eq "NULL"} {
          error "line $number: $kind has no pin $terminal"
        }
        if {$kind eq "DFF" && $terminal ni {D QN}} {
          error "line $number: a spare flop takes D and QN only, its $terminal stays as placed"
        }
        lappend given $terminal
        lappend connections [list $terminal $reference]
        if {[string first / $reference] >= 0} {
          dict set old_nets $reference [[find_pin $reference] getNet]
        }
      }
      set needed [expr {$kind eq "DFF" ? {D} : $inputs}]
      foreach terminal $needed {
        if {$terminal ni $given} {
          error "line $number: $name leaves input $terminal of its $kind open"
        }
      }
      if {$kind eq "DFF" && $clock eq "-"} {
        error "line $number: $name needs clock=CLOCK"
      }
      lappend cells [list $name $kind $clock $connections $nears]
    }
    connect {
      lassign $words reference net
      find_pin $reference
      lappend connects [list $reference $net]
    }
    default {
      error "line $number: unknown statement $verb"
    }
  }
}
close $in

proc reference_net {reference} {
  if {[string first / $reference] >= 0} {
    return [dict get $::old_nets $reference]
  }
  if {![string match eco_* $reference]} {
    error "new net $reference must start with eco_"
  }
  return $reference
}

# free spares: every input on its group's tie, output open
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kind ""
  dict for {name entry} $kinds {
    if {[lindex $entry 0] eq $master && $name ne "TIE"} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    continue
  }
  lassign [dict get $kinds $kind] master inputs output
  set open 1
  foreach pin $inputs {
    if {![is_tie_net [[$inst findITerm $pin] getNet]]} {
      set open 0
    }
  }
  if {[[$inst findITerm $output] getNet] ne "NULL"} {
    set open 0
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mapping, planned before any edit
# A cell goes to the free spare of its kind nearest the middle of the cells it names and of the
# spares already mapped on its new nets. A cell that reaches only unmapped new nets waits for them.
set mapped {}
set taken {}
set pending $cells
while {[llength $pending]} {
  set left {}
  foreach cell $pending {
    lassign $cell name kind clock connections nears
    set points {}
    foreach reference $nears {
      lappend points [centre [[find_pin $reference] getInst]]
    }
    foreach connection $connections {
      set reference [lindex $connection 1]
      if {[string first / $reference] >= 0} {
        lappend points [centre [[find_pin $reference] getInst]]
        continue
      }
      foreach other $mapped {
        lassign $other other_name other_spare other_connections
        foreach pair $other_connections {
          if {[lindex $pair 1] eq $reference} {
            lappend points [centre $other_spare]
          }
        }
      }
    }
    if {![llength $points]} {
      lappend left $cell
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set best NULL
    set best_distance inf
    foreach spare [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      if {[dict exists $taken [$spare getName]]} {
        continue
      }
      if {$kind eq "DFF" && [dict get $spare_clock [$spare getName]] ne $clock} {
        continue
      }
      lassign [centre $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "NULL" || $best_distance > $reach} {
      error [format "no free %s spare%s within %.1f um of (%.2f, %.2f) for %s; nothing was changed" $kind \
        [expr {$kind eq "DFF" ? " on $clock" : ""}] $::env(SPARE_REACH) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
    }
    dict set taken [$best getName] 1
    lappend mapped [list $name $best $connections $kind $best_distance $x $y]
  }
  if {[llength $left] == [llength $pending]} {
    error "[llength $left] cells of the change reach no placed cell; nothing was changed"
  }
  set pending $left
}

# edits
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc net_for {reference} {
  set name [reference_net $reference]
  if {[string first / $reference] >= 0} {
    return $name
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {[$::block findInst $name] ne "NULL"} {
      error "new net $name has the name of a cell"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Only the spare about to be reconnected loses dont_touch, since the database refuses to rewire
# a pin of a dont_touch cell.
foreach entry $mapped {
  lassign $entry name spare connections kind
  $spare setDoNotTouch 0
  foreach connection $connections {
    lassign $connection terminal reference
    set iterm [$spare findITerm $terminal]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set net [net_for $reference]
    $iterm connect $net
    touch $net
  }
}
foreach connect $connects {
  lassign $connect reference name
  set iterm [find_pin $reference]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_for $name]
  $iterm connect $net
  touch $net
}

# only the touched nets lose their wires
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# records
set out [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out

set out [open $reports/eco_spares.rpt w]
puts $out "cell\tkind\tspare\tx_um\ty_um\tdistance_um"
foreach entry $mapped {
  lassign $entry name spare connections kind distance
  lassign [centre $spare] x y
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" $name $kind [$spare getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
close $out
foreach connect $connects {
  puts "connected [lindex $connect 0] to [lindex $connect 1]"
}
puts "spares used: [llength $mapped], nets touched: [dict size $touched]"

write_db $out_dir/mapped.odb
write_def $out_dir/mapped.def
