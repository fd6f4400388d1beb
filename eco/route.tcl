# Revision 2 on a routed level: the patch's edits, placement of the new cells, repair of the new
# logic on placement estimates, and the route
#
# Writes 6_0_eco_placed.odb and 6_0_eco_routed.odb with its SDC, and the base's worst slacks for
# the repair stage (eco/repair.tcl), which repairs on the routed level and checks the timing.
source $::env(VHM_ROOT)/flow/lib/eco_load.tcl
source $::env(FASTROUTE_TCL)
source $::env(VHM_ROOT)/eco/lib.tcl
set db [ord::get_db]

eco_summary "as routed"
set channel [open $::env(VHM_ECO_BASE_SLACKS) w]
puts $channel [eco_worst_slacks]
close $channel

# Cells as routed
set routed [eco_snapshot]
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
# A base register that now holds a register of another name takes that name once the level is
# routed: placement and repair tell new cells from base ones by name, and would take a renamed
# register for a new one and move it
set renames {}
proc eco_rename {name new_name} {
  lappend ::renames $name $new_name
}
proc eco_apply_renames {} {
  foreach {name new_name} $::renames {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    if {![$inst rename $new_name]} {
      error "eco: $name cannot take the name $new_name"
    }
  }
  puts "eco: [expr {[llength $::renames] / 4}] base registers renamed as the new netlist names them"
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

# Crossings of the new registers
# The loaded SDC names the base's crossing ends one by one, so a new bundle register would be timed
# for hold against the other clock, which sign-off never does. The crossing rules are applied
# again on the edited netlist: RAY's repair then inserted 34 hold buffers instead of 91.
source $::env(VHM_ROOT)/constraints/common.sdc
source $::env(VHM_ROOT)/constraints/crossings.sdc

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

# Input ports reach logic only through their buffers
# The patch connects new gates to the port's net where the new netlist reads the port, which
# sign-off's electrical check refuses (RAY's ring_in_data). Those loads move behind the port's
# buffer, whose output carries the same value.
set moved_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $buffers] != 1 || [llength $others] == 0} {
    continue
  }
  set buffered [[[lindex $buffers 0] getInst] findITerm Y]
  if {$buffered eq "NULL" || [$buffered getNet] eq "NULL"} {
    continue
  }
  foreach iterm $others {
    if {[dict exists $routed [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect [$buffered getNet]
    dict set touched [$net getName] 1
    dict set touched [[$buffered getNet] getName] 1
    incr moved_loads
  }
}
puts "eco: $moved_loads new loads of input ports moved behind the ports' buffers"

# Placement of the new cells
# The patch gives each new cell the centre that it aims at. The global placer spreads them from
# there into the free sites around, with every base cell fixed; on the BANK, the first try
# without it piled up to 70 new cells in 16 square microns and its detailed route stalled at
# 1,833 markers.
eco_legalize $routed 1
set placed [eco_snapshot]

# Repair of the new logic on placement estimates
estimate_parasitics -placement
puts "eco: repair added [eco_repair $touched] cells"

# Only new and resized cells move
eco_legalize $placed 0
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Cells new, moved or resized, and their nets
set moved [eco_touch_changed $routed touched]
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

eco_route_all $touched
eco_apply_renames
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
