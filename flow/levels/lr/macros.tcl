source flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set track 0.048

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_HALO)
set clearance $::env(MACRO_EDGE_CLEARANCE)

# the one macro whose flattened name matches a pattern, either separator
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {. /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc box_of {inst} {
  return [microns [$inst getBBox]]
}

# Lower edges go on the M4 tracks, where the macros' pins lie.
proc put {inst x y orientation} {
  set y [expr {floor($y / $::track + 1e-6) * $::track}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc channel {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Every macro has its pins on its left edge in R0, so MY turns them to the right.

# record store
# Two rows against the west edge, MACRO_EDGE_CLEARANCE below the north edge, which keeps a strip
# for the clock root and the ring node under the north pins. In each row one pin channel holds
# both depth halves of the bank's low 128 bits, the next both halves of its high bits, so the
# depth mux sits between the read pins of its two macros. Bank 0 takes the row nearer the rotator.
set store_channel $::env(STORE_PIN_CHANNEL)
lassign [size_of [find_macro u_store/u_bank0_lo/u_mem]] store_width store_height
set row_pitch [expr {ceil(($store_height + $halo) / $track) * $track}]
set upper_row [expr {$core_y1 - $clearance - $store_height}]
set lower_row [expr {floor($upper_row / $track + 1e-6) * $track - $row_pitch}]
set store_east [expr {$core_x0 + 4 * $store_width + 2 * $store_channel + 2 * $halo}]
foreach bank {0 1} y [list $lower_row $upper_row] {
  set x $core_x0
  foreach half {lo hi} {
    put [find_macro u_store/u_bank${bank}_$half/u_mem] $x $y MY
    set x [expr {$x + $store_width + $store_channel}]
    put [find_macro u_store/g_upper*/u_bank${bank}_$half/u_mem] $x $y R0
    set x [expr {$x + $store_width + 2 * $halo}]
  }
}

# Only the write and address part of each channel is blocked: the depth and bank muxes belong
# at the read pins, the lowest 37 um of each macro.
set read_height 37
foreach bank {0 1} {
  foreach half {lo hi} {
    lassign [box_of [find_macro u_store/u_bank${bank}_$half/u_mem]] west_x0 west_y0 west_x1 west_y1
    lassign [box_of [find_macro u_store/g_upper*/u_bank${bank}_$half/u_mem]] east_x0
    channel $west_x1 [expr {$west_y0 + $read_height}] $east_x0 $west_y1
  }
}

# manifest
# The pair stands back to back with the store, centred on its rows, with its pins facing east to
# the scheduler and the ack table. The pair keeps a halo apart, so that wires into the lowest pins
# of the upper macro keep their spacing to the obstruction of the lower one.
set manifest_lo [find_macro u_manifest/u_lo/u_mem]
set manifest_hi [find_macro u_manifest/u_hi/u_mem]
lassign [size_of $manifest_lo] manifest_width manifest_height
set manifest_pitch [expr {ceil(($manifest_height + $halo) / $track) * $track}]
set manifest_x [expr {$store_east + 2 * $halo}]
set manifest_y [expr {($lower_row + $upper_row + $store_height) / 2 - $manifest_pitch + $halo / 2.0}]
put $manifest_lo $manifest_x $manifest_y MY
put $manifest_hi $manifest_x [expr {[lindex [box_of $manifest_lo] 1] + $manifest_pitch}] MY
set manifest_channel $::env(MANIFEST_PIN_CHANNEL)
set manifest_east [lindex [box_of $manifest_lo] 2]
channel $manifest_east [lindex [box_of $manifest_lo] 1] [expr {$manifest_east + $manifest_channel}] [lindex [box_of $manifest_hi] 3]

# ingress regfiles
# A 2 x 2 block flush with the west edge, centred in the band below the store but at least the
# edge clearance above the south edge. rf0 and rf1 hold the low record bytes and sit below, as
# the low rec_data pins do.
set regfiles {}
foreach index {0 1 2 3} {
  lappend regfiles [find_macro u_ingress/u_rf$index/u_mem]
}
lassign [size_of [lindex $regfiles 0]] regfile_width regfile_height
set regfile_channel $::env(REGFILE_PIN_CHANNEL)
set regfile_pitch [expr {ceil(($regfile_height + $halo) / $track) * $track}]
set regfile_y [expr {max(($core_y0 + $lower_row - $halo) / 2 - $regfile_pitch, $core_y0 + $clearance)}]
set regfile_y [expr {ceil($regfile_y / $track - 1e-6) * $track}]
foreach inst $regfiles index {0 1 2 3} {
  set x [expr {$core_x0 + ($index % 2) * ($regfile_width + $regfile_channel)}]
  put $inst $x [expr {$regfile_y + ($index / 2) * $regfile_pitch}] MY
}
lassign [box_of [lindex $regfiles 0]] west_x0 west_y0 west_x1
lassign [box_of [lindex $regfiles 1]] east_x0
channel $west_x1 $west_y0 $east_x0 [expr {$west_y0 + 2 * $regfile_pitch}]

# halos, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x0 y0
    puts [format "macro %-34s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x0 $y0]
  }
}

write_db $::env(FLOW_DIR)/2_macros.odb
write_def $::env(FLOW_DIR)/2_macros.def
