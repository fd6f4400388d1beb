# Helpers of the top's clock branches and balance (flow/vhm_top/clock_repair_step.tcl)

# A clock buffer named NAME driving net NAME_net, fed from INPUT (a net, or root for none)
# A net must not share its instance's name: SPEF maps both in one table, and sign-off then found
# no parasitics on such nets.
proc trunk_buffer {name input x y {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::env(VHM_TRUNK_BUFFER)
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$input ne "root"} {
    [$inst findITerm A] connect $input
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc trunk_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Delay buffers in front of INST: its input (A, or CLK of a clock gate) moves behind COUNT
# buffers beside it, named after INST with the first free indices
proc trunk_delay {inst count} {
  set block [ord::get_db_block]
  set input_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set input [[$inst findITerm $input_name] getNet]
  lassign [$inst getLocation] x y
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst [$inst getName]_delay_$index] ne "NULL"} {
      incr index
    }
    set delay [trunk_buffer [$inst getName]_delay_$index $input $x $y $::env(VHM_DELAY_BUFFER)]
    set input [trunk_output $delay]
  }
  if {$count > 0} {
    [$inst findITerm $input_name] disconnect
    [$inst findITerm $input_name] connect $input
  }
}

proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A late group of leaf buffers gets a branch buffer of its own at its centroid, fed from the tree
# net whose arrival, plus VHM_LATE_BRANCH_DELAY ps and VHM_BRANCH_STAGE ps for each
# VHM_BRANCH_REACH um, comes nearest TARGET (ps at the leaf buffers' inputs). Buffers of the old
# feed that are left with no load are removed.
proc trunk_late_branch {name group target tree} {
  set block [ord::get_db_block]
  set reach [um $::env(VHM_BRANCH_REACH)]
  set xs {}
  set ys {}
  set feeds {}
  foreach inst $group {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set feed [[$inst findITerm A] getNet]
    if {[lsearch -exact $feeds $feed] < 0} {
      lappend feeds $feed
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  foreach net $tree {
    lassign [trunk_net_arrivals $net] slow fast driver
    if {$driver eq "" || [lsearch -exact $feeds $net] >= 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] node_x node_y
    set stages [expr {(abs($node_x - $x) + abs($node_y - $y)) / $reach}]
    set estimate [expr {$slow + $::env(VHM_LATE_BRANCH_DELAY) + $stages * $::env(VHM_BRANCH_STAGE)}]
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
    set repeater [trunk_buffer ${name}_$stage $input \
      [expr {$node_x + $fraction * ($x - $node_x)}] [expr {$node_y + $fraction * ($y - $node_y)}]]
    set input [trunk_output $repeater]
  }
  set driver [trunk_buffer ${name}_driver $input $x $y]
  foreach inst $group {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [trunk_output $driver]
  }

  foreach feed $feeds {
    while {[llength [$feed getITerms]] == 1} {
      set unloaded [trunk_driver $feed]
      if {$unloaded eq "" || ![string match BUF* [[$unloaded getMaster] getName]]} {
        break
      }
      set above [[$unloaded findITerm A] getNet]
      odb::dbInst_destroy $unloaded
      odb::dbNet_destroy $feed
      set feed $above
    }
  }
  utl::info FLW 923 [format "clock tree: %s for %d late leaves, from %s with %d repeaters, %.1f ps expected against %.1f" \
    $name [llength $group] [$net getName] $stages $estimate $target]
}

# Leaf nets of the top's own registers on CLOCK, with the mean late arrival of each (ps)
proc trunk_leaves {clock} {
  set leaves {}
  foreach cell [all_registers -clock $clock -cells] {
    set ref [get_property $cell ref_name]
    if {[string match vhm_* $ref] || [string match ICG* $ref]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {net times} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Nets of a clock's tree that a block branch may hang from: the port's net and every net behind
# a buffer of the tree, never behind a clock gate
proc trunk_tree_nets {port_net} {
  set nets [list $port_net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Arrival at a tree net's driver (ps): late at the slow corner and early at the fast one
proc trunk_net_arrivals {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $iterm]
    }
  }
  # The port's own net: the clock's edge, with no source latency
  return [list 0.0 0.0 ""]
}

# Mean late and early arrival of the top's own registers on CLOCK, with their range
proc trunk_register_arrivals {clock} {
  set slow {}
  set fast {}
  foreach cell [all_registers -clock $clock -cells] {
    set ref [get_property $cell ref_name]
    if {[string match vhm_* $ref] || [string match ICG* $ref]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      lappend slow [get_property $pin arrival_max_rise]
      lappend fast [get_property $pin arrival_min_rise]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
    [llength $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# A block's own mean insertion delay at a corner, from its view: the middle of its
# min_clock_tree_path and max_clock_tree_path arcs on the pin
proc trunk_view_insertion {master pin_name corner} {
  set lib [lsearch -inline [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] "*/${master}_$corner.lib"]
  if {$lib eq ""} {
    utl::error FLW 917 "clock tree: no $corner view of $master"
  }
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set values {}
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set at [string first $arc $text $start]
    if {$start < 0 || $at < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 200}]] -> value]} {
      utl::error FLW 918 "clock tree: no $arc on $pin_name in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc trunk_pin_arrivals {inst_name pin_name} {
  set pin [get_pins $inst_name/$pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
