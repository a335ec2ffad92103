source flow/scenes.tcl
read_db $::env(CALIBRATION_DB)
read_scenes
source $platform/setRC.tcl

set report [open $::env(CALIBRATION_REPORT) w]
set count $::env(CALIBRATION_PATHS)

proc say {line} {
  puts $::report $line
  puts $line
}

# slack by endpoint name, worst paths of one scene
proc end_slacks {delay scene {ends {}}} {
  set args [list -path_delay $delay -scene $scene -endpoint_path_count 1]
  if {$ends ne ""} {
    set pins [lsearch -all -inline $ends */*]
    set ports [lsearch -all -inline -not $ends */*]
    set objects {}
    if {$pins ne ""} {
      lappend objects {*}[get_pins $pins]
    }
    if {$ports ne ""} {
      lappend objects {*}[get_ports $ports]
    }
    lappend args -to $objects -group_path_count [llength $ends]
  } else {
    lappend args -group_path_count $::count
  }
  set slacks {}
  foreach path [find_timing_paths {*}$args] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc clock_arrivals {scene pins} {
  set_scene $scene
  set arrivals {}
  foreach pin $pins {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# mean and worst of estimate minus extraction
proc compare {estimated extracted} {
  set sum 0.0
  set worst 0.0
  set count 0
  dict for {name value} $extracted {
    if {![dict exists $estimated $name]} {
      error "no estimate for $name"
    }
    set difference [expr {[dict get $estimated $name] - $value}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    incr count
  }
  if {$count == 0} {
    error "nothing to compare"
  }
  return [list [expr {$sum / $count}] $worst]
}

# the routed layout's own extraction
read_spef $::env(CALIBRATION_SPEF)
set setup [end_slacks max func_slow]
set hold [end_slacks min func_fast]
set clock_pins [get_pins -of_objects [all_registers -clock [get_clocks clk_core] -edge_triggered] -filter "direction == input && is_clock"]
if {[dict size $setup] == 0 || [dict size $hold] == 0 || [llength $clock_pins] == 0} {
  error "no paths or clock pins to calibrate on"
}
set arrivals [clock_arrivals func_slow $clock_pins]
set setup_ends [dict keys $setup]
set hold_ends [dict keys $hold]
say "extraction: [dict size $setup] setup ends (worst [format %.1f [lindex [lsort -real [dict values $setup]] 0]] ps),\
  [dict size $hold] hold ends (worst [format %.1f [lindex [lsort -real [dict values $hold]] 0]] ps), [llength $clock_pins] clk_core register clock pins"

# estimates before routing, scaled from the platform's wire values
set signal_r 3.23151E-02
set signal_c 1.73323E-01
set clock_r 1.93005E-02
set clock_c 1.71593E-01

proc estimate {signal_r_scale signal_c_scale clock_scale} {
  set_wire_rc -signal -resistance [expr {$::signal_r * $signal_r_scale}] -capacitance [expr {$::signal_c * $signal_c_scale}]
  set_wire_rc -clock -resistance [expr {$::clock_r * $clock_scale}] -capacitance [expr {$::clock_c * $clock_scale}]
  estimate_parasitics -placement
  lassign [compare [clock_arrivals func_slow $::clock_pins] $::arrivals] clock_mean clock_worst
  lassign [compare [end_slacks max func_slow $::setup_ends] $::setup] setup_mean setup_worst
  lassign [compare [end_slacks min func_fast $::hold_ends] $::hold] hold_mean hold_worst
  say [format "%6.2f %6.2f %6.2f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $signal_r_scale $signal_c_scale $clock_scale \
    $clock_mean $clock_worst $setup_mean $setup_worst $hold_mean $hold_worst]
  return [list $clock_mean $setup_mean $hold_mean]
}

say "estimate minus extraction, ps: clock arrival at clk_core registers (SS), setup slack (SS), hold slack (FF)"
say [format "%6s %6s %6s %9s %9s %9s %9s %9s %9s" r_sig c_sig clock clk_mean clk_worst setup_mean setup_worst hold_mean hold_worst]

# the clock first, with the platform's signal values; then the signal wires
set clock_means {}
foreach clock_scale $::env(CALIBRATION_CLOCK_SCALES) {
  lappend clock_means [lindex [estimate 1.0 1.0 $clock_scale] 0]
}
set clock_means [lsort -real $clock_means]
set clock_effect [expr {[lindex $clock_means end] - [lindex $clock_means 0]}]
set best_signal {1.0 1.0}
set best_error ""
foreach r_scale $::env(CALIBRATION_R_SCALES) {
  foreach c_scale $::env(CALIBRATION_C_SCALES) {
    lassign [estimate $r_scale $c_scale 1.0] clock_mean setup_mean hold_mean
    set error [expr {abs($setup_mean) + abs($hold_mean)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best_signal [list $r_scale $c_scale]
    }
  }
}
lassign $best_signal r_scale c_scale

# global routes: the layers' capacitance scaled alike
set layers {}
set in [open $platform/setRC.tcl]
foreach line [split [read $in] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend layers $layer $resistance $capacitance
  }
}
close $in
if {[llength $layers] == 0} {
  error "no layer values in $platform/setRC.tcl"
}
say "global routes, layer capacitance scaled:"
set best_layer 1.0
set best_error ""
foreach layer_scale $::env(CALIBRATION_C_SCALES) {
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $layer_scale}]
  }
  estimate_parasitics -global_routing
  lassign [compare [clock_arrivals func_slow $clock_pins] $arrivals] clock_mean clock_worst
  lassign [compare [end_slacks max func_slow $setup_ends] $setup] setup_mean setup_worst
  lassign [compare [end_slacks min func_fast $hold_ends] $hold] hold_mean hold_worst
  say [format "%6s %6.2f %6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" - $layer_scale - $clock_mean $clock_worst $setup_mean $setup_worst $hold_mean $hold_worst]
  set error [expr {abs($setup_mean) + abs($hold_mean)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set best_layer $layer_scale
  }
}

say [format "clock wire values move the clock arrival by %.1f ps over the scales tried" $clock_effect]
say [format "calibrated: placement estimates signal R x%.2f C x%.2f, global routes layer C x%.2f" $r_scale $c_scale $best_layer]
say [format "WIRE_RC_SIGNAL = %.5E %.5E" [expr {$signal_r * $r_scale}] [expr {$signal_c * $c_scale}]]
say [format "LAYER_C_SCALE = %.2f" $best_layer]
close $report
