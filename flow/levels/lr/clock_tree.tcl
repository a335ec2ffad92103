# The base's tree stage runs here with the derivative's SRAM count, and the SRAM clock buffers move
# up the tree before the offsets are judged. Editing that script would change the stage inputs of
# the released levels, so its fixed count is replaced and the step is inserted on reading.
set in [open flow/clock_tree.tcl]
set script [read $in]
close $in

set edits [list \
  {[llength $sram_pins] != 6} "\[llength \$sram_pins\] != $::env(SRAM_CLOCK_PINS)" \
  {SRAM clock pins found, six expected} "SRAM clock pins found, $::env(SRAM_CLOCK_PINS) expected" \
  "# scheduled skew\n" "source flow/levels/lr/sram_clocks.tcl\n\n# scheduled skew\n"]
foreach {old new} $edits {
  if {[string first $old $script] < 0} {
    error "flow/clock_tree.tcl no longer holds '$old'"
  }
}
eval [string map $edits $script]
