# The spliced DEF read on its own, placed cells checked and wires extracted, to show that the later
# steps can use it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(READ_BACK_DEF)
set block [ord::get_db_block]

check_placement -verbose
puts "check_placement: no violation"

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets with two or more pins and no wiring: $unrouted"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(READ_BACK_SPEF)
puts "cells [llength [$block getInsts]], nets [llength [$block getNets]]"
if {$unrouted} {
  error "$unrouted nets are not routed"
}
