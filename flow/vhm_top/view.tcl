# Abstract and timing view of a hardened block at one corner from an unrouted database, for the top
# Each corner is written in a session of its own, since with several corners loaded every view
# takes the slow clock-to-output.

set corner $::env(VHM_CORNER)
set ::env(LIB_FILES) [string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] \
  $::env(LIB_FILES)]
source $::env(VHM_ROOT)/flow/lib/open.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set level $::env(VHM_LEVEL)
set views $::env(VHM_VIEWS)
file mkdir $views

read_sdc $::env(VHM_ROOT)/constraints/vhm_top.views.sdc
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top balances its own tree against the block's insertion delay, which the model keeps;
# the source latency belongs to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "view: $level $corner from $::env(VHM_DB) ([expr {$placed ? {placed} : {floorplan}}])"
