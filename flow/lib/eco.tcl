# One ECO round on a routed level: port-register clock skew, slew and hold, then a detailed route
# of the changed nets, or of every net with VHM_ECO_FULL = 1
#
# Reads the routed and filled database (VHM_ECO_IN in RESULTS_DIR) with the parasitics that the
# stage extracted from it in a session of its own (VHM_ECO_SPEF), once for each corner, and writes
# 6_1_fill.odb and 6_1_fill.sdc of the stage's flow variant for the stock final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VHM_ECO_IN).odb $::env(VHM_ECO_IN).sdc

# Port delays count from the tree's mean arrival, as in the hook after the clock tree
set ::clock_tree_built 1
source $::env(VHM_STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
foreach corner $::env(CORNERS) {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VHM_ECO_SPEF)] 1]
  read_spef -corner $corner $::env(VHM_ECO_SPEF)
  sta::set_path_divider /
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

eco_summary "as routed"

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Port registers
source $::env(VHM_ROOT)/flow/lib/port_clock.tcl
port_clock_buffers eco_port_clock

# Slew and hold
repair_design_helper
repair_timing_helper -hold -max_buffer_percent 50

# Only new and resized cells move, each with a free site on either side so that it keeps clear of
# its routed neighbours' pins. (This did not prevent the DRT-1231 stops described below.)
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend placed $name
  }
}
if {[llength $placed] > 0} {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
if {[llength $placed] > 0} {
  set_placement_padding -instances [get_cells $placed] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again. Their neighbours' nets keep
# their wires, since a net routed again may come out shorter and lose the hold it had.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
    lappend changed $inst
  }
}
if {[llength $changed] == 0} {
  # Nothing to route: the routed database stands, with its fill
  puts "eco: no cell new, moved or resized; 0 nets routed again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  return
}
set touched {}
proc eco_touch {inst} {
  upvar touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $changed {
  eco_touch $inst
}
puts "eco: [llength $changed] cells new, moved or resized, [dict size $touched] nets routed again"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_summary "after repair, global route parasitics of the rerouted nets"

# With VHM_ECO_FULL = 1 every wire goes, and the router routes the whole level again along the
# global routes, as for the first route. Routing only the changed nets stopped in DRT-1231 on a
# new SE pin in each of four tries on two routed tops, each time on an untouched net.
if {[info exists ::env(VHM_ECO_FULL)] && $::env(VHM_ECO_FULL) eq "1"} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: every wire routed again ($count more nets)"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
if {$markers > 0} {
  utl::error FLW 932 "eco: detailed route left $markers violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
