# Netlist and placement of a routed level as text lines for eco/patch.py
source $::env(VHM_ROOT)/flow/lib/open.tcl

set block [ord::get_db_block]
set out [open $::env(VHM_DUMP) w]
puts $out "U [$block getDbUnitsPerMicron]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "T [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType]"
}
foreach net [$block getNets] {
  puts $out "N [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [$master getType] [$master getWidth] [$master getHeight]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
  }
}
close $out
puts "dump: [llength [$block getInsts]] instances from $::env(VHM_DB)"
