# The base's tree stage runs here with the derivative's SRAM count. Editing that script would
# change the stage inputs of the released levels, so its one fixed count is replaced on reading.
set in [open flow/clock_tree.tcl]
set script [read $in]
close $in

set edits [list \
  {[llength $sram_pins] != 6} "\[llength \$sram_pins\] != $::env(SRAM_CLOCK_PINS)" \
  {SRAM clock pins found, six expected} "SRAM clock pins found, $::env(SRAM_CLOCK_PINS) expected"]
foreach {old new} $edits {
  if {[string first $old $script] < 0} {
    error "flow/clock_tree.tcl no longer holds '$old'"
  }
}
eval [string map $edits $script]
