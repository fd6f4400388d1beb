# Scan chains stitched again along the built clock tree (the top, after the tree)
# Uses the procs of flow/lib/scan.tcl, which the caller sources first.

# No chain may end on a synchronizer's first stage, so the last flop that is not one moves to the end
proc last_off_first_stage {ordered domains} {
  set last [expr {[llength $ordered] - 1}]
  while {$last > 0 && [first_stage [lindex $ordered $last] $domains]} {
    incr last -1
  }
  if {$last != [llength $ordered] - 1} {
    set tail [lindex $ordered $last]
    set ordered [concat [lreplace $ordered $last $last] [list $tail]]
  }
  return $ordered
}

# Chain report, one line a chain, as the scan shift check reads it
proc write_scan_chains {chains path} {
  set report [open $path w]
  foreach chain $chains {
    lassign $chain index clock flops
    set line [format "chain %d %s %d flops, first %s, last %s" $index $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $report $line
    utl::info FLW 901 "scan: $line"
  }
  close $report
}

# Re-stitching along the clock tree

# The scan input that NET reaches through buffers, or "" where it reaches the scan_out port
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [scan_sink [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flops of a chain in shift order
proc chain_flops {index} {
  set flops {}
  set net [port_net "scan_in\[$index\]"]
  while {[set sink [scan_sink $net]] ne ""} {
    lappend flops [$sink getInst]
    set net [[[lindex $flops end] findITerm QN] getNet]
  }
  return $flops
}

# Pin on the last flop's output net that leads, through buffers, to the scan_out port
proc chain_tail_pin {index} {
  set pin [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  while {1} {
    set inst [[net_driver [$pin getNet]] getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      return $pin
    }
    set pin [single_input $inst]
  }
}

# Clock net one level up the tree, through a clock gate's clock input, or "" at the port
proc clock_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  set input [single_input $inst]
  if {$input eq ""} {
    return ""
  }
  return [$input getNet]
}

# Late arrival at a clock net's driver (slow corner)
proc clock_net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver]} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Distance from a flop to the nearest of FLOPS (DBU)
proc flop_distance {inst flops} {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $flops {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Branch to take after flop LAST: the latest of those within REACH, or else the nearest
proc next_branch {branches below last reach} {
  set keyed {}
  foreach net $branches {
    set distance [flop_distance $last [dict get $below $net]]
    if {$distance <= $reach} {
      lappend keyed [list 0 [expr {-[clock_net_arrival $net]}] $net]
    } else {
      lappend keyed [list 1 $distance $net]
    }
  }
  return [lindex [lsort -integer -index 0 [lsort -real -index 1 $keyed]] 0 2]
}

# Flops in the order of a walk down the clock tree, from near START: each leaf's flops together
# along a serpentine, and of the branches within REACH um the later first.
# The clock derates count against hold on the part of two clock paths that is not shared, by 10 ps
# or so at the fast corner between leaves of distant branches, so consecutive leaves should share
# as much of the tree as they can. A walk of the tree does that, and ordering leaves by arrival
# alone does not.
proc tree_order {flops start band reach} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }

  # Branches below each tree net up to the clock port, and the flops they clock
  set children {}
  set below {}
  dict for {leaf members} $leaves {
    set net $leaf
    while {$net ne ""} {
      dict lappend below $net {*}$members
      set parent [clock_parent $net]
      if {$parent ne "" && !([dict exists $children $parent] && $net in [dict get $children $parent])} {
        dict lappend children $parent $net
      }
      set root $net
      set net $parent
    }
  }

  # Depth first: each frame holds a tree net and the branches below it still to take
  set ordered {}
  set last $start
  set stack [list [list "" [list $root]]]
  while {[llength $stack]} {
    set branches [lindex $stack end 1]
    if {![llength $branches]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set net [next_branch $branches $below $last [um $reach]]
    lset stack end 1 [lsearch -all -inline -not -exact $branches $net]
    if {[dict exists $leaves $net]} {
      set run [serpentine [dict get $leaves $net] $band]
      if {[flop_distance $last [lrange $run end end]] < [flop_distance $last [lrange $run 0 0]]} {
        set run [lreverse $run]
      }
      lappend ordered {*}$run
      set last [lindex $run end]
    }
    lappend stack [list $net [expr {[dict exists $children $net] ? [dict get $children $net] : {}}]]
  }
  return $ordered
}

# A hop longer than the reach gets a buffer beside the flop that launches it, so that the long
# scan wire does not load the function's own net at that flop's output. Without it the global
# route read 846 ps of slew on such an output.
proc scan_hop_buffer {net inst} {
  set block [ord::get_db_block]
  set name scan_hop_buffer_[incr ::scan_hop_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(VHM_SCAN_HOP_BUFFER)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $output
}

proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "" && ![string match *dbBTerm* $driver] &&
    [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]}]
}

# Re-stitch every chain along the built clock tree, in serpentine bands of BAND um, taking the
# latest branch within REACH um next. A chain keeps its flops, its clock and the nets at its
# scan_in and scan_out ends; returns {index clock flops} as stitch_scan_chains does.
proc restitch_by_clock {chain_clocks band reach} {
  set ::scan_hop_buffers 0
  set domains [flop_domains [scan_flops]]
  set chains {}
  set spare {}
  set index 0
  foreach clock $chain_clocks {
    set old [chain_flops $index]
    set head [[[lindex $old 0] findITerm SI] getNet]
    set tail [chain_tail_pin $index]
    set ordered [last_off_first_stage [tree_order $old [lindex $old 0] $band $reach] $domains]
    foreach inst $old {
      set net [[$inst findITerm SI] getNet]
      if {$net ne $head && [buffer_driven $net]} {
        lappend spare $net
      }
      [$inst findITerm SI] disconnect
    }
    set previous $head
    set last ""
    foreach inst $ordered {
      if {$last ne "" && [flop_distance $inst [list $last]] > [um $::env(VHM_SCAN_HOP_REACH)]} {
        set previous [scan_hop_buffer $previous $last]
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last $inst
    }
    $tail disconnect
    $tail connect $previous
    # The stitch's own scan_out buffer moves beside the new last flop
    if {[string match *dbITerm* $tail] && [[$tail getInst] getName] eq "scan_output_buffer_$index"} {
      [$tail getInst] setLocation {*}[[lindex $ordered end] getLocation]
    }
    lappend chains [list $index $clock $ordered]
    incr index
  }

  # Buffers that served only the old hops
  while {[llength $spare]} {
    set net [lindex $spare 0]
    set spare [lrange $spare 1 end]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    set buffer [[net_driver $net] getInst]
    set input [[single_input $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    if {[buffer_driven $input]} {
      lappend spare $input
    }
  }
  utl::info FLW 923 "scan: $::scan_hop_buffers hops longer than $::env(VHM_SCAN_HOP_REACH) um buffered"
  return $chains
}
