# vhm_top hold and slew repair on the routed database, at both corners

# The repair after global route adds almost nothing, because the tree's hold buffers already pass
# its stock limit of a fifth of the instances. Hold is therefore closed on the routed database,
# against the parasitics that sign-off extracted from it (VHM_SPEF_SLOW, VHM_SPEF_FAST). Extraction
# in this session would drop the router's patches, so it is not run here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
foreach {corner spef} [list slow $::env(VHM_SPEF_SLOW) fast $::env(VHM_SPEF_FAST)] {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Figures before repair
puts "routed summary"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -violators

# Cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Repair
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Early port registers of blk_
# The merge's output slice and the ring node's blk_tready register hang on an early leaf, 64 ps
# before the mean of the registers at the slow corner where 62.5 ps is allowed. They get a clock
# buffer of their own, and the hold repair below covers the paths into them.
set early [get_pins {u_top_ring.sent_q$_SDFF_PN0_/CLK u_merge.u_slice.out_valid$_SDFFE_PN0P_/CLK
  u_merge.u_slice.out_last$_SDFFE_PN0P_/CLK u_merge.u_slice.skid_valid_q$_SDFF_PN0_/CLK}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $early \
  -buffer_name port_clock_buffer -net_name port_clock
repair_design_helper
repair_timing_helper -hold -max_buffer_percent 50
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "nets routed again: [dict size $touched]"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
global_connect
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
