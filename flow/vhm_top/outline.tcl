# vhm_top outline from its blocks (before initialize_floorplan)

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/lib/floorplan.tcl
load_settings

lassign [macro_size [lindex [macros_of vhm_ray 1] 0]] ray_width ray_height
set banks [macros_of vhm_bank 4]
lassign [macro_size [lindex $banks 0]] bank_width bank_height

set row 0.27
set site 0.054
set core_width [expr {$west_gap + $ray_width + $spine_width + $bank_width + $east_channel_width}]
set core_height [expr {2 * $end_margin + 4 * $bank_height + 3 * $bank_channel}]
set core_height [expr {max($core_height, $ray_height + 2 * $end_margin)}]
set core_width [expr {ceil($core_width / (10 * $site)) * 10 * $site}]
set core_height [expr {ceil($core_height / (4 * $row)) * 4 * $row}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "outline: RAY %.2f x %.2f um, BANK %.2f x %.2f um, core %.2f x %.2f um, die %s" \
  $ray_width $ray_height $bank_width $bank_height $core_width $core_height $::env(DIE_AREA)]
