# vhm_top hold repair after global route

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

# The stock repair after global route stops at a fifth of the instances in buffers, which the
# tree's hold buffers for the scan hops across the spine already pass (10,282 in the first routed
# run, with 788 endpoints then left). This repair goes on to half.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
estimate_parasitics -global_routing

puts "global route summary"
foreach corner $::env(CORNERS) {
  foreach {side path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s %.1f" $side $corner [get_property $path slack]]
  }
}
