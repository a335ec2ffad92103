# registers by their RTL names: synthesis appends the kind of flop after a '$', and the database
# keeps the brackets of bus bits escaped
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc find_instance {name} {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  if {[dict exists $::registers $name] && [llength [dict get $::registers $name]] == 1} {
    return [dict get $::registers $name]
  }
  error "no single instance or register named $name"
}

proc find_pin {reference} {
  set cut [string last / $reference]
  if {$cut < 0} {
    error "$reference is no INSTANCE/PIN"
  }
  set inst [find_instance [string range $reference 0 [expr {$cut - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$reference: [[$inst getMaster] getName] has no such pin"
  }
  return $iterm
}

# netlists: the layout's, and one for the equivalence check without the taps, which carry no logic
proc write_netlists {out_dir} {
  write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/final.v
  set no_logic $::env(FILL_CELLS)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]]} {
        lappend no_logic [$master getName]
      }
    }
  }
  write_verilog -remove_cells $no_logic $out_dir/equivalence.v
}
