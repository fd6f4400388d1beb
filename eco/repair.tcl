# Revision 2 on a routed level, second stage: repair of the changed nets on the routed and
# extracted level, a route again if the repair changed a cell, the timing check against the base,
# and fill
#
# The route stage (eco/route.tcl) repairs on placement estimates, which read low on long routed
# nets: on RAY they found 2 slew violations where the routed level had 74, on a scan-enable net
# of 95 loads whose routed slew reached 357 ps. Writes 6_1_fill.odb and 6_1_fill.sdc of the
# stage's flow variant for the stock final report.
source $::env(VHM_ROOT)/flow/lib/eco_load.tcl
source $::env(FASTROUTE_TCL)
source $::env(VHM_ROOT)/eco/lib.tcl

set channel [open $::env(VHM_ECO_BASE_SLACKS) r]
set base_slacks [read $channel]
close $channel
set channel [open $::env(VHM_ECO_NETS) r]
set touched {}
foreach net_name [split [string trim [read $channel]] \n] {
  dict set touched $net_name 1
}
close $channel
set markers [eco_markers]
eco_summary "as routed by the route stage"

set routed [eco_snapshot]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# The same repair as the route stage's, on the changed nets, with the routed round's slew margin
set ::env(SLEW_MARGIN) $::env(VHM_ECO_SLEW_MARGIN)
puts "eco: routed repair added [eco_repair $touched] cells"
set placed [eco_legalize $routed 0]
set moved [eco_touch_changed $routed touched]
puts "eco: routed repair placed $placed cells, $moved of them resized or moved"
if {$placed > 0} {
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
  set markers [eco_route_all $touched]
} else {
  puts "eco: the routed repair changed no cell; the route stands"
  global_route -end_incremental
}
set channel [open $::env(VHM_ECO_NETS_ALL) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [dict size $touched] nets routed again in all"

# Fill, and the database, ahead of the extraction, because the extractor's wire segments leave
# the database without the detailed router's minimum-area patches: the first run that wrote it
# after an extraction in the same session kept 220 of 22,139 patches, and sign-off found 8,124
# minimum-area markers on M2
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing on extracted parasitics, against the base's
# The flow's constraints leave scan_en free and time it at the function period, which sign-off
# never does: its function mode holds scan_en at 0, and its shift mode holds every SE pin at 1 and
# clocks clk at 10 ns. So hold is judged with scan_en free, which covers the shift paths, and
# setup with scan_en at 0, as in function mode. On RAY the slew repair's buffers on the scan-enable
# net left scan_en to a ring_clk SE pin at -32.2 ps in the flow's constraints.
eco_extract $::env(RESULTS_DIR)/6_0_eco_repaired.spef
eco_summary "after the repair, extracted"
set slacks [eco_worst_slacks]
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] != 1} {
  error "eco: no scan_en port for the function mode's setup"
}
set_case_analysis 0 $scan_enable
dict for {corner sides} [eco_worst_slacks] {
  dict set slacks $corner setup [dict get $sides setup]
  puts [format "eco: function mode, worst setup slack %s %.1f ps" $corner [dict get $sides setup]]
}
set broken {}
dict for {corner sides} $slacks {
  dict for {side slack} $sides {
    set before [dict get $base_slacks $corner $side]
    if {$slack < 0 && $slack < $before} {
      lappend broken "$corner $side [format %.1f $slack] ps (base [format %.1f $before])"
    }
  }
}
if {[llength $broken] > 0} {
  utl::error FLW 933 "eco: the edits broke timing: [join $broken {, }]"
}
if {$markers > 0} {
  utl::error FLW 934 "eco: detailed route left $markers violations"
}
