# vhm_top timing repair after the clock tree, at both corners

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

# Port delays count from the tree's mean arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(VHM_STAGE_SDC)
estimate_parasitics -placement

# Port registers that the tree clocks early get a clock buffer of their own, ahead of the repair
source $::env(VHM_ROOT)/flow/lib/port_clock.tcl
port_clock_buffers cts_port_clock
estimate_parasitics -placement

# The tree spreads the top's registers over about 130 ps along the 400 um spine, and every scan
# hop across that spread takes hold buffers. They outnumber the repair's stock limit of a fifth of
# the instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
puts "clock tree summary"
report_wns -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  foreach {side path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s %.1f" $side $corner [get_property $path slack]]
  }
}
