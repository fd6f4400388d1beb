# Verilog netlist of a database, without physical-only cells

read_db $::env(CHECKS_DB)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set name [$master getName]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
puts "write_netlist: [llength $physical] physical-only masters left out"
