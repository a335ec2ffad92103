set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [concat $::env(LAYOUT_VTS) $::env(CLOCK_VT)] {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set stem $::env(PICTURE_DIR)/borkum_rtx
set width $::env(PICTURE_WIDTH)
set run $::env(PICTURE_RUN)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# pin groups by edge and by the first word of the port name
set groups {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
    set edge west
    foreach {side distance} $distances {
      if {$distance < [dict get $distances $edge]} {
        set edge $side
      }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    set word [lindex [split $name _] 0]
    dict lappend groups "$edge $word" [list $along $name]
  }
}

# Each group gets a ruler over its span outside its edge, or a label when it is a single port;
# groups whose spans come closer than 4 um go on separate rows.
proc pin_rulers {groups die_x1 die_y1} {
  set spans {}
  dict for {key pins} $groups {
    lassign $key edge word
    set pins [lsort -real -index 0 $pins]
    lappend spans [list $edge [lindex $pins 0 0] [lindex $pins end 0] $word $pins]
  }
  # neighbouring single ports share one label
  set merged {}
  foreach span [lsort -index 0 [lsort -real -index 1 $spans]] {
    set last [lindex $merged end]
    if {[llength [lindex $span 4]] == 1 && [llength $last] && [lindex $last 5] && [lindex $last 0] eq [lindex $span 0]
        && [lindex $span 1] - [lindex $last 2] < 4} {
      lset merged end 2 [lindex $span 2]
      lset merged end 4 0 1 "[lindex $last 4 0 1], [lindex $span 4 0 1]"
      continue
    }
    lappend merged [concat $span [expr {[llength [lindex $span 4]] == 1}]]
  }

  set rows {}
  foreach span $merged {
    lassign $span edge low high word pins
    set row 0
    while {[dict exists $rows "$edge $row"] && [dict get $rows "$edge $row"] > $low - 4} {
      incr row
    }
    dict set rows "$edge $row" $high
    set gap [expr {3 + 7 * $row}]
    if {[llength $pins] == 1} {
      set name [lindex $pins 0 1]
      switch $edge {
        west  { add_label -position [list -$gap $low] -anchor "right center" -color cyan -size 10 "$name \u2192" }
        east  { add_label -position [list [expr {$die_x1 + $gap}] $low] -anchor "left center" -color cyan -size 10 "\u2190 $name" }
        north { add_label -position [list $low [expr {$die_y1 + $gap}]] -anchor "bottom center" -color cyan -size 10 $name }
        south { add_label -position [list $low -$gap] -anchor "top center" -color cyan -size 10 $name }
      }
      continue
    }
    set label "${word}_* ([llength $pins])"
    switch $edge {
      west  { gui::add_ruler -$gap $low -$gap $high $label }
      east  { gui::add_ruler [expr {$die_x1 + $gap}] $low [expr {$die_x1 + $gap}] $high $label }
      north { gui::add_ruler $low [expr {$die_y1 + $gap}] $high [expr {$die_y1 + $gap}] $label }
      south { gui::add_ruler $low -$gap $high -$gap $label }
    }
  }
}

# short names on the macros, one word a line; the legend gives the instances
proc short_name {name} {
  set words [lmap word [split $name ./] {regsub {^u_} $word ""}]
  if {[lindex $words end] eq "mem" && [llength $words] > 2} {
    set words [lrange $words 0 end-1]
  }
  set name [lindex $words end]
  if {$name in {lo hi}} {
    set name [join [lrange $words end-1 end] _]
  }
  return [expr {"g_upper" in $words ? "upper_$name" : $name}]
}

proc macro_labels {macros color} {
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set lines [split [short_name $name] _]
    set y [expr {($y0 + $y1) / 2 + 2.2 * ([llength $lines] - 1)}]
    foreach line $lines {
      add_label -position [list [expr {($x0 + $x1) / 2}] $y] -anchor center -color $color -size 11 $line
      set y [expr {$y - 4.4}]
    }
  }
}

proc macro_names {macros} {
  set lines {}
  foreach macro [lsort -index 0 $macros] {
    lappend lines "[short_name [lindex $macro 0]]: [lindex $macro 0]"
  }
  return $lines
}

proc legend {x y lines} {
  foreach line $lines {
    add_label -position [list $x $y] -anchor "left center" -color white -size 11 $line
    set y [expr {$y - 4.5}]
  }
}

proc plain_view {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

# room on the right for the legend's longest macro line
set longest [tcl::mathfunc::max {*}[lmap line [macro_names $macros] {string length $line}]]
set frame [list -48 -6 [expr {$die_x1 + max(95, 2.8 * $longest - 5)}] [expr {$die_y1 + 30}]]
set legend_x [expr {$die_x1 + 22}]

gui::show {
  # floorplan: macros, pin channels and pins
  plain_view
  gui::set_display_controls "Blockages/Placement" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  macro_labels $macros white
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMax]]] \
      -anchor "bottom center" -color yellow -size 10 "pin channel"
  }
  pin_rulers $groups $die_x1 $die_y1
  legend $legend_x [expr {$die_y1 - 4}] [concat [list "floorplan, run $run" "" \
    "rulers: port groups and span (um)" "hatched: pin channels (soft blockages)" "" "macros:"] [macro_names $macros]]
  save_image -area $frame -width $width $stem.floorplan.png
  gui::clear_rulers
  gui::clear_labels

  # placement density
  plain_view
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_heatmap Placement rebuild
  macro_labels $macros white
  legend $legend_x [expr {$die_y1 - 40}] [list "placement density, run $run" "" "cell area over site area" "in 5 um tiles, %"]
  save_image -area $frame -width $width $stem.density.png
  gui::clear_labels

} false
