set platform $::env(PLATFORM_DIR)

foreach vt $::env(LAYOUT_VTS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
