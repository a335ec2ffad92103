# SRAM clocks with the registers
# A leaf buffer's input net reaches far into the store's channels, where no register stands, so an
# SRAM clock buffer on it came 20 to 50 ps after the registers at SS. Each SRAM clock buffer is
# moved to the net, on the path from its leaf up to the clk_core mux, at which its SRAM's clock pin
# comes nearest the registers' mean arrival.
estimate_parasitics -placement
set_scene func_slow

set register_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if {![string match *u_mem/* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "no clk_core register clock pin"
}
set target [mean_arrival $register_pins]
puts [format "clk_core registers: %d clock pins, mean arrival %.1f ps at SS" [llength $register_pins] $target]

proc sram_arrival {pin_name} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set moved 0
for {set number 1} {$number <= $sram_clocks} {incr number} {
  set buffer [$block findInst sram_clock_$number]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set sram_pin $iterm
    }
  }
  set pin_name [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]
  set input [$buffer findITerm A]

  # nets from the leaf up to the mux, through buffers only
  set candidates [list [$input getNet]]
  set driver [[$input getNet] getFirstDriverInst]
  while {$driver ne "NULL" && $driver ne $clock_mux(clk_core) && [string match BUF* [[$driver getMaster] getName]]} {
    lappend candidates [[$driver findITerm A] getNet]
    set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
  }

  set best ""
  set best_error ""
  set tried {}
  foreach net $candidates {
    $input disconnect
    $input connect $net
    set arrival [sram_arrival $pin_name]
    lappend tried [format "%s %.1f" [$net getName] $arrival]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $input disconnect
  $input connect $best
  set arrival [sram_arrival $pin_name]
  if {$best ne [lindex $candidates 0]} {
    incr moved
  }
  puts [format "sram clock %s: %.1f ps on %s (tried %s)" $pin_name $arrival [$best getName] [join $tried ", "]]
}
puts "SRAM clock buffers moved up the tree: $moved of $sram_clocks"
