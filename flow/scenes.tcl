set platform $::env(PLATFORM_DIR)

# libraries: slow (SS) and fast (FF) cells; the macros have a typical view only, which serves both
# The kit holds two releases of some FF libraries, so each group's release is named.
set ::cell_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach tag {SS FF} {
  set ::libraries($tag) {}
  foreach vt [concat $::env(LAYOUT_VTS) $::env(CLOCK_VT)] {
    foreach {group release} $::cell_releases {
      set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
      read_liberty $lib
      lappend ::libraries($tag) $lib
    }
  }
  foreach macro $::env(MACROS) {
    lappend ::libraries($tag) $platform/lib/NLDM/$macro.lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both modes at both corners, once the design is read
# Setup is signed off at SS and hold at SS and FF; FF setup is timed too, since it costs nothing.
proc read_scenes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::libraries(SS)
    define_scene ${mode}_fast -mode $mode -liberty $::libraries(FF)
  }
}

# worst and total slack by scene, setup and hold, into a report and the log; returns the worst
# setup and hold slack over all scenes
proc report_scene_slack {file} {
  set worst_setup ""
  set worst_hold ""
  set out [open $file w]
  puts $out [format "%-12s %-6s %10s %12s %8s" scene check wns_ps tns_ps failing]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      set line [format "%-12s %-6s %10.1f %12.1f %8d" $scene $check $worst $total $failing]
      puts $out $line
      puts $line
      set name worst_$check
      if {[set $name] eq "" || $worst < [set $name]} {
        set $name $worst
      }
    }
  }
  close $out
  return [list $worst_setup $worst_hold]
}
