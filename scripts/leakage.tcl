set platform $::env(PLATFORM_DIR)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

if {![file exists $::env(LEAKAGE_DB)]} {
  fail "no routed database $::env(LEAKAGE_DB)"
}

# TT libraries of the threshold voltages in use, and the macros' typical view
# The kit holds two releases of some libraries, so each group's release is named as the scenes name it.
set vts $::env(LEAKAGE_VTS)
if {[llength $vts] == 0} {
  fail "no threshold voltage listed in LEAKAGE_VTS"
}
foreach vt $vts {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release
    if {![file exists $lib]} {
      fail "no TT library $lib"
    }
    read_liberty $lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LEAKAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(LEAKAGE_SDC)

# master types, to leave taps and fill out
set types {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set types [$master getName] [$master getType]
  }
}

# leakage by instance
set scene [sta::cmd_scene]
foreach group {R L SL macros} {
  set count($group) 0
  set leakage($group) 0.0
}
set physical 0
set unmodelled {}
set unknown {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set type [dict get $types $master]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  # a cell without a library reads as NULL, with no leakage
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unmodelled "[get_full_name $cell] ($master)"
    continue
  }
  if {$type eq "BLOCK"} {
    set group macros
  } elseif {![regexp {_(R|L|SL)$} $master -> group]} {
    lappend unknown "[get_full_name $cell] ($master)"
    continue
  }
  incr count($group)
  set leakage($group) [expr {$leakage($group) + [lindex [sta::instance_power $cell $scene] 2]}]
}

if {[llength $unmodelled]} {
  foreach name [lrange $unmodelled 0 9] {
    puts "no TT Liberty for $name"
  }
  fail "[llength $unmodelled] cells have no Liberty at TT (threshold voltages read: $vts)"
}
if {[llength $unknown]} {
  foreach name [lrange $unknown 0 9] {
    puts "no threshold voltage in the name of $name"
  }
  fail "[llength $unknown] cells have no _R, _L or _SL suffix"
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
set standard [expr {$leakage(R) + $leakage(L) + $leakage(SL)}]
set total [expr {$standard + $leakage(macros)}]
if {$cells == 0} {
  fail "no standard cell in $::env(LEAKAGE_DB)"
}
if {$total <= 0.0} {
  fail "the leakage at TT is zero"
}

# The sum by instance must match the design's own figure, or some cells were missed.
set design [lindex [sta::design_power $scene] 2]
if {abs($design - $total) > 1e-6 * $total} {
  fail [format "the cells add up to %.3f uW, the design to %.3f uW" [expr {$total * 1e6}] [expr {$design * 1e6}]]
}

# table
set lines {}
lappend lines [format "%-24s %8s %12s %8s" "leakage at TT" cells uW %]
foreach {group label} {R RVT L LVT SL SLVT} {
  lappend lines [format "%-24s %8d %12.3f %8.2f" $label $count($group) [expr {$leakage($group) * 1e6}] \
    [expr {100.0 * $leakage($group) / $total}]]
}
lappend lines [format "%-24s %8d %12.3f %8.2f" "standard cells" $cells [expr {$standard * 1e6}] [expr {100.0 * $standard / $total}]]
lappend lines [format "%-24s %8d %12.3f %8.2f" macros $count(macros) [expr {$leakage(macros) * 1e6}] \
  [expr {100.0 * $leakage(macros) / $total}]]
lappend lines [format "%-24s %8d %12.3f %8.2f" total [expr {$cells + $count(macros)}] [expr {$total * 1e6}] 100.0]
lappend lines ""
lappend lines [format "SLVT cells: %d of %d standard cells, %.2f%%" $count(SL) $cells [expr {100.0 * $count(SL) / $cells}]]
lappend lines "taps and fill left out: $physical"
lappend lines "database: $::env(LEAKAGE_DB)"
lappend lines [format "FIGURE leakage_tt_uw %.3f" [expr {$total * 1e6}]]
lappend lines [format "FIGURE leakage_tt_cells_uw %.3f" [expr {$standard * 1e6}]]

set out [open $::env(LEAKAGE_REPORT) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
