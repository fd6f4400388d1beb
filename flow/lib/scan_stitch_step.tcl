# Scan chains stitched by location after global placement

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/lib/scan.tcl
load_settings

set chains [stitch_scan_chains $scan_chain_clocks 10.0]
set report [open $::env(VHM_WORK)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock flops
  set line [format "chain %d %s %d flops, first %s, last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts $report $line
  utl::info FLW 901 "scan: $line"
}
close $report

# Port and timing buffers of global placement join the supply nets
global_connect
