source flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo $::env(MACRO_HALO)
set clearance $::env(MACRO_EDGE_CLEARANCE)

# macros by instance name, either separator
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {. /} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no macro $name"
}

proc width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# pins on the M4 tracks
proc on_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

proc place {inst x y orientation} {
  set x [format %.3f $x]
  set y [format %.3f [on_track $y]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Every macro has its pins on its left edge in R0, so MY turns them to the right.

# record store
set bank0_lo [macro u_store/u_bank0_lo/u_mem]
set bank0_hi [macro u_store/u_bank0_hi/u_mem]
set bank1_lo [macro u_store/u_bank1_lo/u_mem]
set bank1_hi [macro u_store/u_bank1_hi/u_mem]
set manifest_lo [macro u_manifest/u_lo/u_mem]
set manifest_hi [macro u_manifest/u_hi/u_mem]
set store_channel $::env(STORE_PIN_CHANNEL)
set manifest_channel $::env(MANIFEST_PIN_CHANNEL)
set store_width [width $bank0_lo]
set band_height [height $bank0_lo]

# south band, west to east: completion corner, bank 0 pair facing its pin channel, bank 1 pair
# the same way, manifest channel, manifest flush with the east edge
set band_width [expr {4 * $store_width + 2 * $store_channel + 2 * $halo + $manifest_channel + [width $manifest_lo]}]
set corner_width [expr {$core_x1 - $core_x0 - $band_width}]
if {$corner_width < 0} {
  error "the south band needs [format %.1f $band_width] um, the core is [format %.1f [expr {$core_x1 - $core_x0}]] um wide"
}

# A corner narrower than the edge clearance would hold rows without taps: the store then sits
# flush with the west edge and the spare width goes to the manifest's pin channel.
if {$corner_width < $clearance} {
  set manifest_channel [expr {$manifest_channel + $corner_width}]
  set corner_width 0
}

set x [expr {$core_x0 + $corner_width}]
place $bank0_lo $x $core_y0 MY
set x [expr {$x + $store_width + $store_channel}]
place $bank0_hi $x $core_y0 R0
set x [expr {$x + $store_width + 2 * $halo}]
place $bank1_lo $x $core_y0 MY
set x [expr {$x + $store_width + $store_channel}]
place $bank1_hi $x $core_y0 R0

# manifest stack
# The pair keeps a halo apart, so that wires into the lowest pins of the upper macro keep their
# spacing to the obstruction of the lower one.
set x [expr {$core_x1 - [width $manifest_lo]}]
place $manifest_lo $x $core_y0 R0
place $manifest_hi $x [expr {$core_y0 + [height $manifest_lo] + $halo}] R0

# ingress regfiles
# A 2 x 2 block flush with the west edge, centred above the south band. rf0 and rf1 hold the
# low record bytes and sit below, as the low rec_data pins do.
set regfiles {}
foreach index {0 1 2 3} {
  lappend regfiles [macro u_ingress/u_rf$index/u_mem]
}
set regfile_width [width [lindex $regfiles 0]]
set regfile_height [height [lindex $regfiles 0]]
set regfile_channel $::env(REGFILE_PIN_CHANNEL)
set band_top [expr {$core_y0 + $band_height}]
# Stacked regfiles keep a halo apart, like the manifest pair.
set row_pitch [expr {ceil(($regfile_height + $halo) / 0.048) * 0.048}]
set block_bottom [on_track [expr {($band_top + $core_y1) / 2 - $row_pitch}]]
foreach inst $regfiles index {0 1 2 3} {
  set x [expr {$core_x0 + ($index % 2) * ($regfile_width + $regfile_channel)}]
  set y [expr {$block_bottom + ($index / 2) * $row_pitch}]
  place $inst $x $y MY
}

# halos, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Soft blockages keep global placement out of the pin channels, so the macros' own buffers
# find room there later.
proc channel {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
foreach {west east} [list $bank0_lo $bank0_hi $bank1_lo $bank1_hi] {
  set box [$west getBBox]
  set x0 [ord::dbu_to_microns [$box xMax]]
  set x1 [ord::dbu_to_microns [[$east getBBox] xMin]]
  channel $x0 [ord::dbu_to_microns [$box yMin]] $x1 [ord::dbu_to_microns [$box yMax]]
}
set box [$bank1_hi getBBox]
channel [ord::dbu_to_microns [$box xMax]] $core_y0 [ord::dbu_to_microns [[$manifest_lo getBBox] xMin]] $band_top
set west [[lindex $regfiles 0] getBBox]
set east [[lindex $regfiles 1] getBBox]
channel [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns [$west yMin]] \
  [ord::dbu_to_microns [$east xMin]] [expr {[ord::dbu_to_microns [$west yMin]] + 2 * $row_pitch}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-28s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

write_db $::env(FLOW_DIR)/2_macros.odb
write_def $::env(FLOW_DIR)/2_macros.def
