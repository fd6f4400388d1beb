# Revision 2 on a routed level: the patch's edits, repair of the new logic, placement of the new
# cells, routing, antennas, timing and fill
#
# Writes 6_0_eco_placed.odb and 6_0_eco_routed.odb on the way, and 6_1_fill.odb and 6_1_fill.sdc of
# the stage's flow variant for the stock final report.
source $::env(VHM_ROOT)/flow/lib/eco_load.tcl
source $::env(FASTROUTE_TCL)
set db [ord::get_db]

proc worst_slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach {side path_delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
      dict set found $corner $side [get_property $path slack]
    }
  }
  return $found
}

eco_summary "as routed"
set base_slacks [worst_slacks]

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Edits
set touched {}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}
proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
# The patch gives each new cell the centre it aims at
proc eco_place {name x y} {
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
source $::env(VHM_ECO_EDITS)
global_connect

# Nets that lost every pin are left to the end, because the incremental global route keeps them
# among its changed nets until it ends
set emptied {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    lappend emptied $net_name
  }
}
puts "eco: edits made, [llength $emptied] nets emptied"

# Repair of the new logic
# The nets that the edits left alone keep their routed state, so slew, fanout and timing are
# repaired on the changed nets only, on placement estimates, by buffering them and resizing the
# cells on them. The clock nets stay as the tree built them.
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design_helper
# Pin swaps, gate cloning and buffer removal move pins off nets, which the kept nets refuse
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
repair_timing_helper -hold
foreach object $kept {
  $object setDoNotTouch 0
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

# Placement
# Only new and resized cells move, each with a free site on either side so that it keeps clear of
# its routed neighbours' pins.
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fresh $name
  }
}
# Names with escaped brackets do not pass through get_cells, so new flops go without padding
set padded [get_cells [lsearch -all -inline -not $fresh {*\\*}]]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Cells new, moved or resized, and their nets
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    set changed 1
  } elseif {[dict get $routed $name] ne $now} {
    set changed 1
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $moved base cells moved, $rerouted nets routed again"
set channel [open $::env(VHM_ECO_NETS) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net_name $emptied {
  odb::dbNet_destroy [$block findNet $net_name]
}

# Every wire goes, and the router routes the whole level again along the global routes, as the
# flow's own ECO does. Routing only the changed nets stopped in DRT-1231 (a pin without an access
# point) on a D pin of an untouched net after 18 minutes.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: every wire routed again ($count more nets)"

# Detailed route with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: detailed route left $markers violations after $rounds antenna rounds"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Timing on extracted parasitics, against the base's
# The timer takes extracted parasitics only through SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_routed.spef
}
eco_summary "after the edits, extracted"
set broken {}
dict for {corner sides} [worst_slacks] {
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
