# ECO round with routing on a routed level: port-register clock skew, clock-pin slew, slew and
# hold, then a detailed route of every net
#
# Writes 6_1_fill.odb and 6_1_fill.sdc of the stage's flow variant for the stock final report.
source $::env(VHM_ROOT)/flow/lib/eco_load.tcl
source $::env(FASTROUTE_TCL)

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

# Register clock pins
# The tree left a few registers far from their leaf buffer. A register clock pin whose slew
# exceeds VHM_CLOCK_PIN_SLEW ps gets a clock buffer of its own beside the register, ahead of the
# hold repair, which sees the later clock.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {[[$inst getMaster] isBlock] || $slew <= $::env(VHM_CLOCK_PIN_SLEW)} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(VHM_CLOCK_PIN_BUFFER) -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_clock_pin_buffer_$count -net_name eco_clock_pin_$count
  puts [format "clock pin: %s %.1f ps, given a buffer of its own" [get_full_name $pin] $slew]
  incr count
}

# Output port drivers
# Once the chains follow the tree, a chain's last flop can lie far from its scan_out port, and
# repair_design leaves the buffer that drives a port as it is. A port's buffer over
# VHM_PORT_DRIVER_SLEW ps at the slow corner takes VHM_PORT_DRIVER_BUFFER instead.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "OUTPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $::env(VHM_PORT_DRIVER_SLEW)} {
      replace_cell [get_cells [$inst getName]] $::env(VHM_PORT_DRIVER_BUFFER)
      puts [format "port driver: %s %.1f ps, now %s" [get_full_name $pin] $slew $::env(VHM_PORT_DRIVER_BUFFER)]
    }
  }
}

# Slew and hold
set ::env(SLEW_MARGIN) $::env(VHM_ECO_SLEW_MARGIN)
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

# Cells new, moved or resized, and their nets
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
puts "eco: [llength $changed] cells new, moved or resized, on [dict size $touched] nets"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_summary "after repair, global route parasitics of the rerouted nets"

# Every wire goes, and the router routes the whole level again along the global routes, as for
# the first route. Routing only the changed nets stopped in DRT-1231 (a pin without an access
# point) on an SE pin of an untouched net in every try on two routed tops.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: every wire routed again ($count more nets)"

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
