set platform $::env(PLATFORM_DIR)

# The clock tree's threshold voltage is read too; until the tree its cells have no masters and
# stay barred.
foreach vt [concat $::env(LAYOUT_VTS) $::env(CLOCK_VT)] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
