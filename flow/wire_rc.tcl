source $platform/setRC.tcl

# A grade may replace the platform's signal wire values with ones fitted to the extraction of a
# routed layout (make wire-calibration). In this router the clock nets take the signal values too.
if {[info exists ::env(WIRE_RC_SIGNAL)] && $::env(WIRE_RC_SIGNAL) ne ""} {
  lassign $::env(WIRE_RC_SIGNAL) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}

# the layers' capacitance, which estimates from the global routes read, scaled alike
if {[info exists ::env(LAYER_C_SCALE)] && $::env(LAYER_C_SCALE) ne ""} {
  set in [open $platform/setRC.tcl]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(LAYER_C_SCALE)}]
    }
  }
  close $in
}
