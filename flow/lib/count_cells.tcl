# Cells of a netlist by kind and threshold voltage

source $::env(VHM_ROOT)/flow/lib/open.tcl

set counts {total 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {^ICG} $name]} {
    dict incr counts clock_gates
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_R$} { dict incr counts RVT }
    {_L$} { dict incr counts LVT }
  }
}
set total [dict get $counts total]
puts [format "cells %d (area %.1f um2), flops %d, clock gates %d, macros %d" \
  $total $area [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts macros]]
foreach vt {LVT RVT SLVT} {
  puts [format "%s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
