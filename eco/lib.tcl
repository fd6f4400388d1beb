# Procedures of the ECO's route and repair stages (eco/route.tcl, eco/repair.tcl)
#
# Sourced after flow/lib/eco_load.tcl, which loads the level and sets ::block.

# Worst setup and hold slack of each corner, as a dict corner -> side -> ps
proc eco_worst_slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach {side path_delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
      dict set found $corner $side [get_property $path slack]
    }
  }
  return $found
}

# Location, master and orientation of every instance, by name
proc eco_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $cells
}

# Names of the placed standard cells that are not in a snapshot as they stand there, with every
# other placed cell locked; eco_unlock releases them
proc eco_lock_others {snapshot} {
  set ::eco_locked {}
  set free {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    } else {
      lappend free $name
    }
  }
  return $free
}
proc eco_unlock {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  set ::eco_locked {}
}

# Legal sites for the cells that differ from a snapshot, with every other cell in place. With
# spread set, the global placer first moves the new gates at the flow's placement density, with
# the other cells fixed, so that they spread into the free sites around the logic that they
# connect to instead of piling up at the centre that the patch gives them. New registers go beside
# their clock leaf's buffer instead and stay there for the global placer: placed by their logic,
# RAY's dropped-point counter ended up to 58 um from its leaf, with 82 ps of clock slew at TT
# against 60. Each cell gets a free site on either side, so that it keeps clear of its routed
# neighbours' pins. Names with escaped brackets do not pass through get_cells, so new flops go
# without that padding in the detailed placement.
proc eco_legalize {snapshot spread} {
  set free [eco_lock_others $snapshot]
  if {[llength $free] == 0} {
    eco_unlock
    return 0
  }
  if {$spread} {
    # Registers first, legalized beside their leaf with the new gates held where they stand.
    # Stacked on the leaf's site through the global placement, RAY's 104 registers made it
    # diverge (GPL-0305).
    set registers {}
    set gates {}
    foreach name $free {
      set inst [$::block findInst $name]
      set clock [$inst findITerm CLK]
      if {![[$inst getMaster] isSequential] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend gates $inst
        continue
      }
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "eco: no driver on the clock net of $name"
      }
      $inst setLocation {*}[[$driver getInst] getLocation]
      lappend registers $inst
    }
    puts "eco: [llength $registers] new registers placed beside their clock leaf's buffer"
    if {[llength $registers] > 0} {
      foreach inst $gates {
        $inst setPlacementStatus LOCKED
      }
      detailed_placement
      foreach inst $gates {
        $inst setPlacementStatus PLACED
      }
    }
    foreach inst $registers {
      $inst setPlacementStatus LOCKED
    }
    if {[llength $gates] > 0} {
      global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
    }
    foreach inst $registers {
      $inst setPlacementStatus PLACED
    }
  }
  set padded [get_cells [lsearch -all -inline -not $free {*\\*}]]
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $padded -left 0 -right 0
  eco_unlock
  check_placement -verbose
  return [llength $free]
}

# The nets of every cell that is new against a snapshot, or moved or resized, go into the dict
# named by touched_name; returns the count of cells of the snapshot that moved or were resized
proc eco_touch_changed {snapshot touched_name} {
  upvar $touched_name touched
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $snapshot $name]} {
    } elseif {[dict get $snapshot $name] ne $now} {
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
  return $moved
}

# Repair of the changed nets
# Every other net and every clock net is marked dont_touch, so that the resizer buffers only the
# changed nets and resizes only the cells on them; the clock nets stay as the tree built them.
# Pin swaps, gate cloning and buffer removal move pins off nets, which the kept nets refuse.
# Returns the count of cells added.
proc eco_repair {touched} {
  set kept {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  set before [llength [$::block getInsts]]
  repair_design_helper
  set ::env(SKIP_PIN_SWAP) 1
  set ::env(SKIP_GATE_CLONING) 1
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper -setup
  repair_timing_helper -hold
  foreach net $kept {
    $net setDoNotTouch 0
  }
  return [expr {[llength [$::block getInsts]] - $before}]
}

# Every wire goes, and the router routes the level again along the global routes, as the flow's
# own ECO round does. Routing only the changed nets stopped in DRT-1231 (a pin without an access
# point) on a D pin of an untouched net after 18 minutes. With VHM_ECO_KEEP_CLOCK_WIRES = all
# (the top), the clock nets that the ECO left alone keep the wires that the base's tree was signed
# off with; its hold at FF rose from +1.4 to +8.0 ps with that. The blocks route their clock nets
# again: keeping only the wires of their clock port nets (ports) left the BANK's clk pin at 12.84 fF
# in its view, against 12.75 with every wire routed again and 11.84 in the base, since the pin's
# load grows by the coupling to the signal wires routed again beside it (2.8 fF against 1.3).
# Antennas are repaired in up to three rounds. Returns the count of markers that the detailed
# route left.
proc eco_route_all {touched} {
  set keep_clock [expr {[info exists ::env(VHM_ECO_KEEP_CLOCK_WIRES)] ? $::env(VHM_ECO_KEEP_CLOCK_WIRES) : "none"}]
  if {$keep_clock ni {none all ports}} {
    error "eco: VHM_ECO_KEEP_CLOCK_WIRES is $keep_clock, not none, all or ports"
  }
  set count 0
  set kept 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {$keep_clock ne "none" && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]
        && ($keep_clock eq "all" || [llength [$net getBTerms]] > 0)} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: every wire routed again ($count nets with wires), but for $kept untouched clock nets"
  eco_port_clock_spacing
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  file delete $report
  set route_args [list -output_drc $report -droute_end_iter 64 -verbose 1]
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
  set markers [eco_markers]
  puts "eco: detailed route left $markers violations after $rounds antenna rounds"
  return $markers
}

# With VHM_ECO_PORT_CLOCK_SPACING = N, the clock nets that reach the level's ports get N times the
# layers' spacing on M5 and M6, in place of the tree's double spacing, before the detailed route.
# The BANK's clk port net runs 25 um on M5 (of 56 um); routed again, its neighbours there moved
# to the nearest track that double spacing allows, its coupling rose from 1.3 to 2.6 fF at SS and
# the top's BANK clk pins read 20.1 to 20.3 ps of slew against 20. M1 to M4 keep double spacing:
# the ports' pins stand two M4 tracks apart at the edge, so a wider M4 spacing would face pins that
# the router cannot move. The layers above M6 keep it too: with the wide spacing on every layer up
# to Pad, the detailed router grew past 18 GB and was stopped. The rule stays on the net, so the
# repair stage's route keeps it.
proc eco_port_clock_spacing {} {
  if {![info exists ::env(VHM_ECO_PORT_CLOCK_SPACING)] || $::env(VHM_ECO_PORT_CLOCK_SPACING) eq ""} {
    return
  }
  set factor $::env(VHM_ECO_PORT_CLOCK_SPACING)
  if {![string is integer -strict $factor] || $factor < 2} {
    error "eco: VHM_ECO_PORT_CLOCK_SPACING is $factor, not an integer of 2 or more"
  }
  set name ECO_PORT_CLOCK
  if {[$::block findNonDefaultRule $name] eq "NULL"} {
    create_ndr -name $name -spacing [list M1:M4 *2 M5:M6 *$factor M7:Pad *2] -width *1
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] > 0} {
      assign_ndr -ndr $name -net [$net getName]
      lappend nets [$net getName]
    }
  }
  if {$nets eq {}} {
    error "eco: VHM_ECO_PORT_CLOCK_SPACING is set, but no clock net reaches a port"
  }
  puts "eco: $factor times the spacing on M5 and M6 on the clock port nets [lsort $nets]"
}

# Markers in the last detailed route's report
proc eco_markers {} {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# Parasitics extracted from the routed level, read for every corner
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
