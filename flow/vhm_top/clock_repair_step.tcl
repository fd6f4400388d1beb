# vhm_top block branches on the tree, then timing repair at both corners

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/vhm_top/clock_trunk.tcl
set block [ord::get_db_block]
set step $::env(VHM_DELAY_STEP)

# Port delays count from the tree's mean arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(VHM_STAGE_SDC)
estimate_parasitics -placement

# Root buffers
# Every load of a clock port, the tree's root included, moves behind a buffer at the port, so
# that the branches to the blocks do not load the port's own driver.
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set port_x [expr {max([$box xMin], [um 1])}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set root [trunk_buffer ${clock}_root root $port_x $port_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [trunk_output $root]
  }
  [$root findITerm A] connect $port_net
}
estimate_parasitics -placement

# Leaf balance
# The tree builder gives the free registers a tree of their own, whose leaves came out up to 45 ps
# before the gated ones. A leaf more than VHM_LEAF_EARLY ps before the top's mean takes delay
# buffers in front of its driver, at most VHM_LEAF_DELAYS of them, in VHM_LEAF_PASSES passes,
# since the mean moves with each.
set leaf_delays 0
for {set pass 0} {$pass < $::env(VHM_LEAF_PASSES)} {incr pass} {
  foreach clock {clk ring_clk} {
    set mean [lindex [trunk_register_arrivals $clock] 0]
    dict for {net arrival} [trunk_leaves $clock] {
      set early [expr {$mean - $arrival}]
      set driver [trunk_driver $net]
      if {$early <= $::env(VHM_LEAF_EARLY) || $driver eq ""} {
        continue
      }
      set count [expr {min($::env(VHM_LEAF_DELAYS), round($early / $step))}]
      trunk_delay $driver $count
      incr leaf_delays $count
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 922 "clock tree: $leaf_delays delay buffers on early leaves"

# Late leaves
# The tree builder's repair of long clock nets puts two buffers in front of some far leaves, which
# then come out 50 ps after the mean. Leaves of the free tree more than VHM_LEAF_LATE ps late,
# in groups no wider than VHM_LATE_GROUP_SPAN um, get a branch of their own from an earlier net.
set tree [trunk_tree_nets [trunk_output [$block findInst clk_root]]]
set tree [lsearch -all -inline -not -glob $tree u_*]
set mean [lindex [trunk_register_arrivals clk] 0]
set late {}
dict for {net arrival} [trunk_leaves clk] {
  set driver [trunk_driver $net]
  if {$arrival - $mean <= $::env(VHM_LEAF_LATE) || $driver eq ""
      || ![string match BUF* [[$driver getMaster] getName]]
      || [lsearch -exact $tree [[$driver findITerm A] getNet]] < 0} {
    continue
  }
  set input [get_pins [$driver getName]/A]
  lassign [$driver getLocation] x y
  lappend late [list $x $driver [expr {[get_property $input arrival_max_rise] - ($arrival - $mean)}]]
}
set span [um $::env(VHM_LATE_GROUP_SPAN)]
set groups {}
foreach leaf [lsort -integer -index 0 $late] {
  if {[llength $groups] && [lindex $leaf 0] - [lindex $groups end 0 0] <= $span} {
    lset groups end [concat [lindex $groups end] [list $leaf]]
  } else {
    lappend groups [list $leaf]
  }
}
set index 0
foreach group $groups {
  set targets [lmap leaf $group {lindex $leaf 2}]
  trunk_late_branch clk_late_$index [lmap leaf $group {lindex $leaf 1}] \
    [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}] $tree
  incr index
}
estimate_parasitics -placement

# Block branches
# A block's registers sit at its pin's arrival plus its view's mean insertion delay, so its pin
# should see the top's mean less that. Each pin hangs from the tree net whose arrival, plus a
# branch of VHM_BRANCH_DELAY ps and VHM_BRANCH_STAGE ps for each VHM_BRANCH_REACH um of distance,
# comes nearest that, and a buffer beside the pin drives it. Longer branches get repeaters. Once
# built, each branch is timed, and one that misses by more than a delay buffer is built again from
# the net that its measured delay calls for.
proc block_offset {inst_name pin_name} {
  set block [ord::get_db_block]
  set master [[[$block findInst $inst_name] getMaster] getName]
  set top_slow [lindex [trunk_register_arrivals $pin_name] 0]
  set pin_slow [lindex [trunk_pin_arrivals $inst_name $pin_name] 0]
  return [expr {$pin_slow + [trunk_view_insertion $master $pin_name slow] - $top_slow}]
}

proc build_branch {inst_name pin_name correction} {
  set block [ord::get_db_block]
  set reach [um $::env(VHM_BRANCH_REACH)]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [trunk_point $iterm] x y
  set top_slow [lindex [trunk_register_arrivals $pin_name] 0]
  set target [expr {$top_slow - [trunk_view_insertion [[$inst getMaster] getName] $pin_name slow]}]

  set best ""
  foreach net [trunk_tree_nets [trunk_output [$block findInst ${pin_name}_root]]] {
    if {[string match u_* [$net getName]]} {
      continue
    }
    lassign [trunk_net_arrivals $net] slow fast driver
    lassign [[$driver getInst] getLocation] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    set stages [expr {$distance / $reach}]
    set estimate [expr {$slow + $::env(VHM_BRANCH_DELAY) + $stages * $::env(VHM_BRANCH_STAGE) + $correction}]
    set cost [expr {abs($estimate - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $node_x $node_y $stages $estimate]
      set best_cost $cost
    }
  }
  lassign $best net node_x node_y stages estimate
  set input $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set repeater [trunk_buffer ${inst_name}_${pin_name}_branch_$stage $input \
      [expr {$node_x + $fraction * ($x - $node_x)}] [expr {$node_y + $fraction * ($y - $node_y)}]]
    set input [trunk_output $repeater]
  }
  set driver [trunk_buffer ${inst_name}_${pin_name}_driver $input [expr {$x + [um 1.5]}] $y \
    $::env(VHM_BRANCH_BUFFER)]
  $iterm connect [trunk_output $driver]
  utl::info FLW 919 [format "clock tree: %s/%s on %s with %d repeaters, %.1f ps expected at the pin against %.1f" \
    $inst_name $pin_name [$net getName] $stages $estimate $target]
  return [list $driver $estimate]
}

proc remove_branch {inst_name pin_name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${inst_name}_${pin_name}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set branches {}
set estimates {}
foreach entry $::block_clock_pins {
  lassign $entry inst_name pin_name
  lassign [build_branch $inst_name $pin_name 0] driver estimate
  dict set branches [list $inst_name $pin_name] $driver
  dict set estimates [list $inst_name $pin_name] $estimate
}
estimate_parasitics -placement
foreach entry $::block_clock_pins {
  lassign $entry inst_name pin_name
  set offset [block_offset $inst_name $pin_name]
  if {abs($offset) > $step} {
    set error [expr {[lindex [trunk_pin_arrivals $inst_name $pin_name] 0] - [dict get $estimates [list $inst_name $pin_name]]}]
    remove_branch $inst_name $pin_name
    lassign [build_branch $inst_name $pin_name $error] driver estimate
    dict set branches [list $inst_name $pin_name] $driver
  }
}
estimate_parasitics -placement

proc report_balance {label branches} {
  set block [ord::get_db_block]
  foreach clock {clk ring_clk} {
    lassign [trunk_register_arrivals $clock] slow fast count slow_min slow_max fast_min fast_max
    puts [format "clock balance %s %s: %d registers, slow mean %.1f (%.1f to %.1f), fast mean %.1f (%.1f to %.1f) ps" \
      $label $clock $count $slow $slow_min $slow_max $fast $fast_min $fast_max]
    dict for {key driver} $branches {
      lassign $key inst_name pin_name
      if {$pin_name ne $clock} {
        continue
      }
      set master [[[$block findInst $inst_name] getMaster] getName]
      lassign [trunk_pin_arrivals $inst_name $pin_name] pin_slow pin_fast
      set block_slow [expr {$pin_slow + [trunk_view_insertion $master $pin_name slow]}]
      set block_fast [expr {$pin_fast + [trunk_view_insertion $master $pin_name fast]}]
      puts [format "  %-8s pin %.1f / %.1f ps, registers %.1f / %.1f ps, %+.1f / %+.1f against the top" \
        $inst_name $pin_slow $pin_fast $block_slow $block_fast [expr {$block_slow - $slow}] [expr {$block_fast - $fast}]]
    }
  }
}
report_balance "branched" $branches

# Balance
# A clock whose blocks sit later than the top's registers on the whole, as ring_clk's far BANKs
# do, delays the top's tree at its root to their mean. A branch that is still early by more than half a delay
# buffer (VHM_DELAY_STEP ps at the slow corner) then takes delay buffers in front of its driver.
set added 0
foreach clock {clk ring_clk} {
  set offsets {}
  dict for {key driver} $branches {
    if {[lindex $key 1] eq $clock} {
      lappend offsets [block_offset {*}$key]
    }
  }
  set count [expr {round(([tcl::mathop::+ {*}$offsets] / [llength $offsets]) / $step)}]
  if {$count > 0} {
    foreach iterm [[trunk_output [$block findInst ${clock}_root]] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && ![string match u_* [$inst getName]]} {
        trunk_delay $inst $count
        utl::info FLW 921 "clock tree: $count delay buffers in front of [$inst getName], the root of the top's $clock registers"
        incr added $count
      }
    }
    estimate_parasitics -placement
  }
}
dict for {key driver} $branches {
  set count [expr {round(-[block_offset {*}$key] / $step)}]
  if {$count > 0} {
    trunk_delay $driver $count
    incr added $count
  }
}
utl::info FLW 920 "clock tree: $added delay buffers in all"
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_balance "balanced" $branches

# Port registers that the tree clocks early get a clock buffer of their own, ahead of the repair
source $::env(VHM_ROOT)/flow/lib/port_clock.tcl
port_clock_buffers cts_port_clock
estimate_parasitics -placement

# Scan chains along the tree
# A scan hop between leaves of distant branches fails hold at the fast corner, since the derates
# count on the part of the two clock paths that is not shared, so each chain is stitched again
# leaf by leaf down the tree before the repair (in bands of 2 um, taking the latest branch within
# 50 um next).
source $::env(VHM_ROOT)/flow/lib/scan.tcl
source $::env(VHM_ROOT)/flow/lib/scan_restitch.tcl
load_settings
write_scan_chains [restitch_by_clock $scan_chain_clocks 2.0 50.0] $::env(VHM_WORK)/scan_chains.txt

# The new clock and scan buffers join the supply nets
global_connect
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
puts "clock tree summary"
report_wns -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  foreach {side path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s %.1f" $side $corner [get_property $path slack]]
  }
}
report_balance "repaired" $branches
