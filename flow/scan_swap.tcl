source flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_pins.odb
read_sdc $::env(SDC_FUNC)

# DFFHQNxN to SDFHxN, same threshold voltage
# The masters differ in their pins, so each flop is made anew under its name and nets. SI and SE
# stay open until after global placement, so that the chains and the scan_en tree follow it.
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master -> size library]} {
    continue
  }
  set twin [$db findMaster SDFH${size}_${library}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops swapped in: $swapped"

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "not scannable: [$inst getName] $master"
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}

write_db $::env(FLOW_DIR)/4_scan_swap.odb
write_def $::env(FLOW_DIR)/4_scan_swap.def
