# Outline from the level's target utilization (before initialize_floorplan)
# Scan flops are counted at their scan twin's size, since they are swapped in before placement.

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
load_settings

set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}${suffix}]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

set core_area [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]
set row 0.27
set site 0.054
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
if {[info exists minimum_core_width]} {
  set core_width [expr {max($core_width, $minimum_core_width)}]
}
set core_width [expr {ceil($core_width / (10 * $site)) * 10 * $site}]
set core_height [expr {ceil($core_width * $aspect_ratio / (4 * $row)) * 4 * $row}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %s" \
  $cell_area $macro_area $core_width $core_height $::env(DIE_AREA)]
