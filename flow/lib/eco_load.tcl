# Database and parasitics of an ECO round
#
# Reads the routed and filled database (VHM_ECO_IN in RESULTS_DIR) with the parasitics that the
# stage extracted from it in a session of its own (VHM_ECO_SPEF), once for each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VHM_ECO_IN).odb $::env(VHM_ECO_IN).sdc

# Port delays count from the tree's mean arrival, as in the hook after the clock tree
set ::clock_tree_built 1
source $::env(VHM_STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VHM_ECO_SPEF)] 1]
  read_spef -corner $corner $::env(VHM_ECO_SPEF)
  sta::set_path_divider /
}

set block [ord::get_db_block]

proc eco_summary {label} {
  puts "eco $label"
  foreach corner $::env(CORNERS) {
    foreach {side path_delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
      puts [format "  worst %s slack %s %.1f ps" $side $corner [get_property $path slack]]
    }
  }
  report_check_types -max_slew -violators
}
