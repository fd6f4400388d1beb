# Placed database against the level's floorplan and scan settings
# Every finding is printed as a FAIL line, and any finding fails the run.

source $::env(VHM_ROOT)/flow/lib/open.tcl
source $::env(VHM_ROOT)/flow/lib/floorplan.tcl
source $::env(VHM_ROOT)/flow/lib/scan.tcl

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
} else {
  pass [format "utilization %.1f%% (target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Macros
# Inside the core, on the manufacturing grid, in an allowed orientation, apart from each other, and with
# no cell closer than the halo.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  lassign [macro_box $inst] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    fail "macro $name at ($x0 $y0) ($x1 $y1) leaves the core"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "macro $name is in [$inst getOrient], not one of $macro_orientations"
  }
  if {[info exists macro_orientation_of]} {
    dict for {master orientations} $macro_orientation_of {
      if {[[$inst getMaster] getName] eq $master && [$inst getOrient] ni $orientations} {
        fail "macro $name ($master) is in [$inst getOrient], not one of $orientations"
      }
    }
  }
  lassign [$inst getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x0 $y0) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    lassign [macro_box $other] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign [macro_box $macro] x0 y0 x1 y1
    set gap [expr {$macro_halo - 0.001}]
    if {[to_um [$box xMin]] < $x1 + $gap && [to_um [$box xMax]] > $x0 - $gap &&
        [to_um [$box yMin]] < $y1 + $gap && [to_um [$box yMax]] > $y0 - $gap} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies inside the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros inside the core, fixed, on the grid, apart, with clear halos"
}

# Hold room
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr strips
  }
}
if {$strips < [llength $macros]} {
  fail "$strips hold-buffer strips for [llength $macros] macros"
}

# Placement legality
set violations [check_placement]
if {$violations} {
  fail "check_placement finds $violations cells out of place"
}

# Ports
# Each port on its side and on a layer up to the top routing layer.
set tech_layers [[ord::get_db_tech] getLayers]
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set east {}
foreach name [ports_matching $east_pins] {
  dict set east $name 1
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected [expr {[dict exists $east $name] ? "east" : "west"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "port $name is on [$layer getName], above $top_routing_layer"
        incr misplaced
      }
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set die [$block getDieArea]
      set side [expr {$x < [to_um [$die xMax]] / 2 ? "west" : "east"}]
      if {$side ne $expected} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "port $name is on the $side edge, not the $expected"
        }
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "ports on their edges, up to $top_routing_layer"
}

# Supply
# Every instance's supply pins on the supply nets, and each net a connected grid.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  } else {
    pass "grid $net connected"
  }
}
foreach swire_net [$block getNets] {
  if {![$swire_net isSpecial]} {
    continue
  }
  foreach swire [$swire_net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$swire_net getName] has a strap on [$layer getName], above $top_routing_layer"
        break
      }
    }
  }
}

# Scan
# Walk each chain from its scan_in port: every flop on exactly one chain, one clock a chain, chains
# of a clock balanced, and none ending on a synchronizer's first stage.
proc next_on_chain {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops [scan_flops]
set domains [flop_domains $flops]
set on_chain {}
set lengths {}
foreach clock [lsort -unique $scan_chain_clocks] {
  dict set lengths $clock {}
}
set index 0
foreach clock $scan_chain_clocks {
  set net [port_net "scan_in\[$index\]"]
  set count 0
  set last ""
  set ended 0
  while {!$ended} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      fail "chain $index forks or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] successors)"
      break
    }
    set item [lindex $next 0]
    if {[string match *dbBTerm* $item]} {
      if {[$item getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends on [$item getName]"
      }
      set ended 1
      break
    }
    set last [$item getInst]
    if {[dict exists $on_chain [$last getName]]} {
      fail "[$last getName] is on chains [dict get $on_chain [$last getName]] and $index"
      break
    }
    dict set on_chain [$last getName] $index
    if {[dict get $domains [$last getName]] ne $clock} {
      fail "chain $index ($clock) holds [$last getName], clocked from [dict get $domains [$last getName]]"
    }
    incr count
    set net [[$last findITerm QN] getNet]
  }
  if {$ended && $last ne "" && [first_stage $last $domains]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $clock $count
  pass "chain $index on $clock: $count flops"
  incr index
}
dict for {clock counts} $lengths {
  if {[llength $counts] > 1 && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock are unbalanced: $counts"
  }
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} {
  fail "$missing of [llength $flops] flops are on no chain"
}
if {[llength [plain_flops]]} {
  fail "[llength [plain_flops]] flops have no scan input"
}

# Routing layers
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_level} {
  fail "routing allowed up to level $max_layer, above $top_routing_layer"
}

if {$failures} {
  puts "check_placed: $failures findings"
  exit 1
}
puts "check_placed: clean"
