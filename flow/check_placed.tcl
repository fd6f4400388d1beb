# Placed database against the level's floorplan and scan settings
# Every finding is printed as a FAIL line, and any finding fails the run.

# The database alone serves: nothing here is timed
source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/lib/floorplan.tcl
source $::env(VHM_ROOT)/flow/lib/scan.tcl
read_db $::env(VHM_DB)
load_settings

set block [ord::get_db_block]
set failures 0
set legalized [expr {![info exists ::env(VHM_STAGE)] || $::env(VHM_STAGE) ne "global"}]
if {![info exists macro_core_edges]} {
  set macro_core_edges {}
}
if {![info exists hold_room_tolerance]} {
  set hold_room_tolerance 10
}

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

# Centre line between the macros of one master, where macros of a facing pair look
proc pool_channel_x {master} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lassign [macro_box $inst] x0 y0 x1 y1
      set sum [expr {$sum + ($x0 + $x1) / 2}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Macros
# Fixed inside the core, on the manufacturing grid and apart from each other, with their pins
# facing the logic that uses them, and against their core edge where the settings name one.
set before $failures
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
  set master [[$inst getMaster] getName]
  if {[info exists macro_pin_sides] && [dict exists $macro_pin_sides $master]} {
    set side [dict get $macro_pin_sides $master]
    if {$side eq "channel"} {
      set side [expr {($x0 + $x1) / 2 < [pool_channel_x $master] ? "east" : "west"}]
    }
    if {[catch {pin_edge $inst} edge] || $edge ne $side} {
      fail "macro $name ($master) in [$inst getOrient] has its pins on the $edge, not the $side"
    }
  } else {
    fail "macro $name ($master) has no pin side in the settings"
  }
  if {[dict exists $macro_core_edges $master]} {
    set edge [dict get $macro_core_edges $master]
    set reach [expr {$macro_gap + 0.3}]
    set distance [dict get [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
      south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]] $edge]
    if {$distance > $reach} {
      fail [format "macro %s is %.2f um from the %s core edge" $name $distance $edge]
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

# Keep-outs
# Rows stop a halo short of every macro. Cells are held to the halo once they are legalized, since
# global placement lets some overlap the macros themselves.
set row_intrusions 0
foreach row [$block getRows] {
  lassign [macro_box $row] rx0 ry0 rx1 ry1
  foreach macro $macros {
    lassign [macro_box $macro] x0 y0 x1 y1
    set gap [expr {$macro_halo - 0.001}]
    if {$rx0 < $x1 + $gap && $rx1 > $x0 - $gap && $ry0 < $y1 + $gap && $ry1 > $y0 - $gap} {
      incr row_intrusions
      if {$row_intrusions <= 5} {
        fail "row [$row getName] lies inside the halo of [$macro getName]"
      }
    }
  }
}
set intruders 0
if {$legalized} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    lassign [macro_box $inst] cx0 cy0 cx1 cy1
    foreach macro $macros {
      lassign [macro_box $macro] x0 y0 x1 y1
      set gap [expr {$macro_halo - 0.001}]
      if {$cx0 < $x1 + $gap && $cx1 > $x0 - $gap && $cy0 < $y1 + $gap && $cy1 > $y0 - $gap} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies inside the halo of [$macro getName]"
        }
      }
    }
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros fixed, inside the core, on the grid, apart, facing their logic, with clear halos"
}

# Hold room
# The strip beside each macro's pin edge must stay near its density limit, so that the hold
# buffers of the macro's inputs find room there. Cell area is taken where it overlaps the strip.
set crowded 0
set densities {}
foreach macro $macros {
  lassign [macro_box $macro] x0 y0 x1 y1
  if {[catch {pin_edge $macro} edge]} {
    continue
  }
  if {$edge eq "west"} {
    set strip [list [expr {$x0 - $macro_halo - $hold_room_width}] $y0 [expr {$x0 - $macro_halo}] $y1]
  } else {
    set strip [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $hold_room_width}] $y1]
  }
  lassign $strip sx0 sy0 sx1 sy1
  set covered 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    lassign [macro_box $inst] cx0 cy0 cx1 cy1
    set width [expr {min($cx1, $sx1) - max($cx0, $sx0)}]
    set height [expr {min($cy1, $sy1) - max($cy0, $sy0)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  set density [expr {100.0 * $covered / (($sx1 - $sx0) * ($sy1 - $sy0))}]
  if {$density > $hold_room_density + $hold_room_tolerance} {
    fail [format "hold room beside %s is %.0f%% full (limit %d%%)" [$macro getName] $density $hold_room_density]
    incr crowded
  }
  lappend densities [format %.0f $density]
}
if {$crowded == 0} {
  pass "hold room beside every macro pin edge: [join $densities {% }]%"
}

# Placement legality
# Global placement leaves cells off the rows, so only a legalized stage is checked.
if {$legalized} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    pass "cells legally placed"
  }
}

# Ports
# Each port on its side and on a layer up to the top routing layer.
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
      set die [$block getDieArea]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } else {
        set side "north or south"
      }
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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
        fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $grid_pin_layer"
        break
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "supply port [$bterm getName] has no pin"
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  if {!$legalized} {
    pass "grid $net: connectivity is judged once the cells sit on the rails"
    continue
  }
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  } else {
    pass "grid $net connected"
  }
}
if {$open_supply == 0} {
  pass "every supply pin on its net"
}

# Grid layers
# Rails only on the rail layers, straps only on the strap layers, and nothing above the top strap.
set top_strap_level [[[ord::get_db_tech] findLayer [lindex $grid_strap_layers end]] getRoutingLevel]
set before $failures
foreach net {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set shape [$wire getWireShapeType]
      dict incr found "$shape $layer"
      if {[[$wire getTechLayer] getRoutingLevel] > $top_strap_level} {
        fail "$net has a wire on $layer, above [lindex $grid_strap_layers end]"
        break
      }
      if {($shape eq "FOLLOWPIN" && $layer ni $grid_rail_layers) || ($shape eq "STRIPE" && $layer ni $grid_strap_layers)} {
        fail "$net has a [string tolower $shape] on $layer"
        break
      }
    }
  }
  foreach layer $grid_rail_layers {
    if {![dict exists $found "FOLLOWPIN $layer"]} {
      fail "$net has no rails on $layer"
    }
  }
  foreach layer $grid_strap_layers {
    if {![dict exists $found "STRIPE $layer"]} {
      fail "$net has no straps on $layer"
    }
  }
}
if {$failures == $before} {
  pass "grid rails on $grid_rail_layers, straps on $grid_strap_layers"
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
if {$max_layer != $top_level} {
  fail "signal routing is set up to level $max_layer, not $top_routing_layer (level $top_level)"
} else {
  pass "signal routing up to $top_routing_layer"
}

if {$failures} {
  puts "check_placed: $failures findings"
  exit 1
}
puts "check_placed: clean"
