# A change without spares for the ECO route's test: at each of a few sites, the A input of the
# nearest two-input gate leaves its net for the output net of a neighbouring cell. Every net that
# lost or gained a pin loses its wiring.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHANGE_BASE_DEF)
set block [ord::get_db_block]

proc plain_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
                [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# gates and drivers by place
set gates {}
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {NAND2x*} $master] || [string match {NOR2x*} $master]} {
    set iterm [$inst findITerm A]
    if {[plain_net [$iterm getNet]] && [llength [[$iterm getNet] getITerms]] >= 3} {
      lappend gates $inst
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [plain_net [$iterm getNet]]} {
      lappend drivers [list $inst [$iterm getNet]]
    }
  }
}

# sites in microns
set sites {{30 60} {75 110} {120 180}}
set touched {}
set log [open $::env(CHANGE_LOG) w]
foreach site $sites {
  lassign $site site_x site_y
  set x [ord::microns_to_dbu $site_x]
  set y [ord::microns_to_dbu $site_y]
  set best ""
  foreach inst $gates {
    lassign [center $inst] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    set old [[$inst findITerm A] getNet]
    if {[dict exists $touched [$old getName]]} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set gate [lindex $best 1]
  set iterm [$gate findITerm A]
  set old [$iterm getNet]
  lassign [center $gate] gate_x gate_y

  # nearest other driver within 5 um
  set best ""
  foreach pair $drivers {
    lassign $pair inst net
    if {$inst eq $gate || $net eq $old || [dict exists $touched [$net getName]]} {
      continue
    }
    lassign [center $inst] driver_x driver_y
    set distance [expr {abs($driver_x - $gate_x) + abs($driver_y - $gate_y)}]
    if {$distance <= [ord::microns_to_dbu 5] && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no driver within 5 um of [$gate getName]"
  }
  set new [lindex $best 1]
  $iterm disconnect
  $iterm connect $new
  dict set touched [$old getName] 1
  dict set touched [$new getName] 1
  puts $log "[$gate getName]/A: [$old getName] -> [$new getName]"
}
close $log

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $::env(CHANGE_TOUCHED) w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
write_def $::env(CHANGE_MAPPED_DEF)
