source flow/scenes.tcl

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach {name what} {EVIDENCE_DB "routed database" EVIDENCE_SPEF parasitics EVIDENCE_OFFSETS "offset list"} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no $what: $name is [expr {[info exists ::env($name)] ? "'$::env($name)'" : "not set"}]"
  }
}
if {![info exists ::env(OFFSET_MIN_SLACK)] || ![string is double -strict $::env(OFFSET_MIN_SLACK)]} {
  fail "OFFSET_MIN_SLACK is not set to a number"
}
if {![info exists ::env(EVIDENCE_DIR)]} {
  fail "EVIDENCE_DIR, the folder of the reports, is not set"
}
set min_slack $::env(OFFSET_MIN_SLACK)
set out_dir $::env(EVIDENCE_DIR)
file mkdir $out_dir

read_db $::env(EVIDENCE_DB)
read_scenes
source $platform/setRC.tcl
read_spef $::env(EVIDENCE_SPEF)

# Drivers without a load have no parasitics in the file, so a few bare drivers are normal. A file of
# another layout leaves most of them bare.
set block [ord::get_db_block]
set nets [llength [$block getNets]]
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "cannot read the parasitic annotation report: $annotation"
}
# The spare cells' open outputs are counted apart.
set open_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr open_spares
      }
    }
  }
}
set bare [expr {$bare - $open_spares}]
if {$bare > 0.01 * $nets} {
  fail "$::env(EVIDENCE_SPEF) leaves $bare drivers of $nets nets without parasitics"
}
puts "parasitics: $bare of $nets drivers unannotated (unloaded nets)"

# A pin's arrival property is the latest over every loaded scene, so the arrival of one scene is read
# from report_arrival instead.
proc arrival {scene pin} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    fail "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# An input without a timed path is allowed only when a tie cell holds it, and an output only
# when nothing loads it.
proc untimed_pin {pin scene delay} {
  set name [get_full_name $pin]
  set net [[[ord::get_db_block] findITerm $name] getNet]
  set input [expr {[get_property $pin direction] eq "input"}]
  if {$net eq "NULL" || (!$input && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    return
  }
  if {[llength [find_timing_paths [expr {$input ? "-to" : "-from"}] $pin -path_delay $delay -scene $scene -unconstrained -group_path_count 1]]} {
    fail "$name has an unconstrained path in $scene"
  }
  set driver [$net getFirstDriverInst]
  if {!$input || $driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
    fail "$name has no timed path in $scene"
  }
}

# macros and their clock pins
if {![info exists ::env(EVIDENCE_MACROS)] || [llength $::env(EVIDENCE_MACROS)] % 2 || [llength $::env(EVIDENCE_MACROS)] == 0} {
  fail "EVIDENCE_MACROS, the count of each macro of the level, is not set as pairs of master and count"
}
set expected $::env(EVIDENCE_MACROS)
set found {}
set clock_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACROS)} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  dict incr found $master
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      fail "macro clock pin $name is not connected"
    }
    lappend clock_pins $name $master
  }
}
dict for {master count} $expected {
  if {![dict exists $found $master] || [dict get $found $master] != $count} {
    fail "[expr {[dict exists $found $master] ? [dict get $found $master] : 0}] instances of $master found, $count expected"
  }
}
dict for {master count} $found {
  if {![dict exists $expected $master]} {
    fail "$count instances of $master found, none expected"
  }
}

set_scene func_slow
set pin_clock {}
foreach {name master} $clock_pins {
  set clocks [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "macro clock pin $name is clocked by {$clocks} in func, one clock expected"
  }
  dict set pin_clock $name [lindex $clocks 0]
}
puts "macro clock pins: [expr {[llength $clock_pins] / 2}] on [tcl::mathop::+ {*}[dict values $found]] macros"

# offset list: pin, offset in ps, path
set listed {}
set file [open $::env(EVIDENCE_OFFSETS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields pin offset path
  if {[llength $fields] != 3 || ![string is double -strict $offset] || [string trim $path] eq ""} {
    fail "$::env(EVIDENCE_OFFSETS):$number: cannot read the line: $line"
  }
  if {![dict exists $pin_clock $pin] || [dict get $pin_clock $pin] ne "clk_core"} {
    fail "$::env(EVIDENCE_OFFSETS):$number: $pin is no macro clock pin of clk_core"
  }
  if {[dict exists $listed $pin]} {
    fail "$::env(EVIDENCE_OFFSETS):$number: $pin is listed twice"
  }
  dict set listed $pin [list $offset $path]
}
close $file

# slack at the macros, derated as the constraints give it
set evidence {}
foreach {name master} $clock_pins {
  set pin [get_pins $name]
  set inst [get_property $pin instance]
  set read_slack -
  set read_end -

  # read path: the clock pin through every loaded output
  set outputs {}
  foreach edge [get_timing_edges -from $pin] {
    set to [get_property $edge to_pin]
    if {[get_property $to direction] eq "output"} {
      lappend outputs $to
    }
  }
  if {[llength $outputs]} {
    foreach output $outputs {
      if {[llength [find_timing_paths -from $output -path_delay max -scene func_slow -group_path_count 1]] == 0} {
        untimed_pin $output func_slow max
      }
    }
    set end [worst_end -from $pin -path_delay max -scene func_slow]
    if {$end eq ""} {
      fail "no constrained read path from $name in func_slow"
    }
    set read_slack [get_property $end slack]
    set read_end [get_full_name [get_property $end endpoint]]
  }

  # inputs checked against this clock pin
  set inputs {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[llength [get_timing_edges -from $pin -to $input]]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] == 0} {
    fail "no input of [get_full_name $inst] is checked against $name"
  }
  foreach {scene delay} {func_slow max func_fast min} {
    set timed {}
    foreach end [find_timing_paths -to $inputs -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    foreach input $inputs {
      if {![dict exists $timed [get_full_name $input]]} {
        untimed_pin $input $scene $delay
      }
    }
    if {[dict size $timed] == 0} {
      fail "no input of [get_full_name $inst] is timed against $name in $scene"
    }
    set input_slack($delay) [tcl::mathfunc::min {*}[dict values $timed]]
  }
  dict set evidence $name [list $master $read_slack $read_end $input_slack(min) $input_slack(max)]
}

# the two read paths of the requirements, register stage by register stage after the macro
set risk_rows {}
foreach {path stage from to} {
  "store read into the rotator" "read register to retransmit beat" {get_cells u_store.st_rd_data*} {get_cells u_retx_sched.beat_*}
  "store read into the rotator" "retransmit beat to record register" {get_cells u_retx_sched.beat_*} {get_cells u_packer.retx_data_q*}
  "store read into the rotator" "record register to rotator" {get_cells u_packer.retx_data_q*} {get_cells u_packer.u_rotator.*}
  "manifest read into the store address" "read register to scheduler" {get_cells u_manifest.mf_rd_data*} {get_cells u_retx_sched.*}
  "manifest read into the store address" "scheduler to store address" {get_cells u_retx_sched.*} {get_pins u_store.*u_bank*.u_mem/addr_in*}
} {
  set starts [eval $from]
  set ends [eval $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    fail "$path, $stage: no object matches '$from' or '$to'"
  }
  set end [worst_end -from $starts -to $ends -path_delay max -scene func_slow]
  if {$end eq ""} {
    fail "$path, $stage: no timed path"
  }
  lappend risk_rows [list $path $stage [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# worst setup endpoints by path group
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set parts {}
  foreach part [split [lindex [split $name /] 0] .] {
    if {![string match u_* $part]} {
      break
    }
    lappend parts $part
  }
  return [expr {[llength $parts] ? [join $parts .] : "top"}]
}
set endpoint_rows {}
foreach {mode scene groups count} {
  func func_slow {clk_core clk_hif clk_ring {path delay}} 10
  shift shift_slow {scan_clk {path delay}} 5
} {
  foreach group $groups {
    set ends [find_timing_paths -path_delay max -scene $scene -path_group [list $group] -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "no setup path in group '$group' of $scene"
    }
    set rank 0
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      lappend endpoint_rows [list $mode $group [incr rank] [format %.1f [get_property $end slack]] \
        [get_full_name $start] [unit $start] [get_full_name $finish] [unit $finish]]
    }
  }
}

set_scene func_slow
report_checks -path_delay max -scene func_slow -group_path_count 1 -path_group clk_core -format full_clock_expanded \
  -digits 1 > $out_dir/setup_worst_clk_core.rpt

# Arrivals, insertion delay and skew are nominal figures, as in the clock targets, so the
# derates come off here, after every slack has been read.
unset_timing_derate

# The macros have one typical view for both corners, so only the cells tell the corners apart. A port
# buffer that is no faster at FF means that the fast scene times with slow delays.
set port_buffer [get_property [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"] instance]
set buffer_in [get_pins -of_objects $port_buffer -filter "direction == input"]
set buffer_out [get_pins -of_objects $port_buffer -filter "direction == output"]
foreach scene {func_slow func_fast} {
  set buffer_delay($scene) [expr {[arrival $scene $buffer_out] - [arrival $scene $buffer_in]}]
}
puts [format "clk_core port buffer %s: %.1f ps at SS, %.1f ps at FF" [get_full_name $port_buffer] $buffer_delay(func_slow) $buffer_delay(func_fast)]
if {$buffer_delay(func_fast) > 0.9 * $buffer_delay(func_slow)} {
  fail "the clk_core port buffer is no faster at FF than at SS: the fast scene is not timed with FF cells"
}

# offset decision per clock pin
set failures {}
set evidence_file [open $out_dir/offset_evidence.tsv w]
puts $evidence_file "# generated by scripts/offset_evidence.tcl from [file tail $::env(EVIDENCE_DB)] and [file tail $::env(EVIDENCE_SPEF)]; slack derated, func mode; arrivals without derate"
puts $evidence_file [join {pin clock macro ss_read_setup_ps read_endpoint ff_input_hold_ps ss_input_setup_ps arrival_ss_ps arrival_ff_ps offset_ps decision} "\t"]
dict for {name figures} $evidence {
  lassign $figures master read_slack read_end hold_slack setup_slack
  set pin [get_pins $name]
  set clock [dict get $pin_clock $name]
  set offset [expr {[dict exists $listed $name] ? [lindex [dict get $listed $name] 0] : 0}]
  if {![string match fakeram_* $master]} {
    set decision "not eligible: offsets go on the SRAM clock pins of clk_core only"
  } elseif {[dict exists $listed $name]} {
    set decision "offset listed for [lindex [dict get $listed $name] 1]"
  } elseif {$read_slack >= $min_slack} {
    set decision [format "no offset: SS read setup slack %.1f ps >= OFFSET_MIN_SLACK %s ps" $read_slack $min_slack]
  } else {
    set decision [format "offset needed: SS read setup slack %.1f ps < OFFSET_MIN_SLACK %s ps" $read_slack $min_slack]
    lappend failures "$name needs an early offset and the offset list has none"
  }
  set read_text [expr {$read_slack eq "-" ? "-" : [format %.1f $read_slack]}]
  puts $evidence_file [join [list $name $clock $master $read_text $read_end [format %.1f $hold_slack] [format %.1f $setup_slack] \
    [format %.1f [arrival func_slow $pin]] [format %.1f [arrival func_fast $pin]] $offset $decision] "\t"]
}
close $evidence_file

# clock domains: insertion over the registers, skew and leaves over every unscheduled sink with the
# macro clock pins
set domain_file [open $out_dir/clock_domains.tsv w]
puts $domain_file "# generated by scripts/offset_evidence.tcl; late clock arrival without derate; insertion over registers, skew over every unscheduled sink"
puts $domain_file [join {clock mode corner sinks registers insertion_latest_ps insertion_mean_ps skew_ps latest_leaf_ps latest_leaf earliest_leaf_ps earliest_leaf} "\t"]
foreach {clock mode} {clk_core func clk_hif func clk_ring func scan_clk shift} {
  set_scene ${mode}_slow
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    fail "no sink of $clock in $mode"
  }

  # a register-file write clock drives no output, so all_registers leaves it out
  set names [lmap sink $sinks {get_full_name $sink}]
  foreach {name master} $clock_pins {
    set pin [get_pins $name]
    if {$name ni $names && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend sinks $pin
    }
  }
  foreach {corner scene} [list SS ${mode}_slow FF ${mode}_fast] {
    set registers 0
    set sum 0.0
    set insertion ""
    set latest ""
    set earliest ""
    foreach sink $sinks {
      set name [get_full_name $sink]
      if {[dict exists $listed $name]} {
        continue
      }
      set value [arrival $scene $sink]
      if {[get_name [get_property [get_property $sink instance] liberty_cell]] ni $::env(MACROS)} {
        incr registers
        set sum [expr {$sum + $value}]
        if {$insertion eq "" || $value > $insertion} {
          set insertion $value
        }
      }
      if {$latest eq "" || $value > [lindex $latest 0]} {
        set latest [list $value $name]
      }
      if {$earliest eq "" || $value < [lindex $earliest 0]} {
        set earliest [list $value $name]
      }
    }
    set row [list $clock $mode $corner [llength $sinks] $registers [format %.1f $insertion] [format %.1f [expr {$sum / $registers}]] \
      [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]] [format %.1f [lindex $latest 0]] [lindex $latest 1] \
      [format %.1f [lindex $earliest 0]] [lindex $earliest 1]]
    puts $domain_file [join $row "\t"]
  }
}
close $domain_file

set endpoint_file [open $out_dir/setup_endpoints.tsv w]
puts $endpoint_file "# generated by scripts/offset_evidence.tcl; worst setup endpoints by path group at SS, derated"
puts $endpoint_file [join {mode group rank slack_ps startpoint start_unit endpoint end_unit} "\t"]
foreach row $endpoint_rows {
  puts $endpoint_file [join $row "\t"]
}
close $endpoint_file

set risk_file [open $out_dir/risk_paths.tsv w]
puts $risk_file "# generated by scripts/offset_evidence.tcl; worst SS setup slack of each register stage after the macro, derated"
puts $risk_file [join {path stage slack_ps startpoint endpoint} "\t"]
foreach row $risk_rows {
  puts $risk_file [join $row "\t"]
}
close $risk_file

foreach output {offset_evidence clock_domains setup_endpoints risk_paths} {
  puts "wrote $out_dir/$output.tsv"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "offset evidence written"
