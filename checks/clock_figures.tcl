# Clock figures of the top at one corner and mode, against the specification's limits

set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)
set where "$corner $mode"
set failures 0

proc unavailable {text} {
  puts "FAIL clock figures $::where: not available, $text"
  exit 1
}

proc judge {passed text} {
  if {$passed} {
    puts "ok   $::where $text"
  } else {
    puts "FAIL $::where $text"
    incr ::failures
  }
}

# Limits
# The spread is given for each clock and corner (clk/SS 100 ...), the block offset for each clock
foreach name {CLOCK_PIN_SLEW_PS HOLD_BUFFERS_MAX} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) < 0} {
    unavailable "limit $name is not a number"
  }
  set limit($name) $::env($name)
}
foreach {name keys} {CLOCK_SPREAD_PS {clk/SS clk/FF ring_clk/SS ring_clk/FF} CLOCK_BLOCK_OFFSET_PS {clk ring_clk}} {
  if {![info exists ::env($name)] || [catch {dict size $::env($name)}]} {
    unavailable "limit $name is not a list of keys and values"
  }
  foreach key $keys {
    if {![dict exists $::env($name) $key] || ![string is double -strict [dict get $::env($name) $key]]} {
      unavailable "limit $name has no number for $key"
    }
    set limit($name,$key) [dict get $::env($name) $key]
  }
}

# Inputs
# One corner's Liberty and parasitics a session, because with several corners loaded the block
# pins' arrivals mix their delays.
foreach path [concat $::env(CHECKS_DB) $::env(CHECKS_SDC) $::env(LIB_FILES)] {
  if {![file exists $path]} {
    unavailable "no file $path"
  }
}
if {$::env(CHECKS_SPEF) eq "" || ![file exists $::env(CHECKS_SPEF)]} {
  unavailable "no parasitics file '$::env(CHECKS_SPEF)'"
}
set role [dict get {SS slow TT typical FF fast} $corner]
foreach lib $::env(LIB_FILES) {
  if {![string match *_${corner}_* [file tail $lib]] && ![string match *_$role.lib $lib]} {
    unavailable "$lib is not a Liberty file of $corner"
  }
}
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECKS_DB)
read_spef $::env(CHECKS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

# Hardened blocks and their views
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [$inst getName] [[$inst getMaster] getName]
  }
}
if {[dict size $blocks] == 0} {
  unavailable "no hardened block in [file tail $::env(CHECKS_DB)]"
}

# A block's insertion delay for the rising edge, from the clock-tree path arc of its view
proc group_body {text open} {
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  return ""
}

proc named_group {text kind name} {
  if {![regexp -indices "$kind\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\\{" $text match]} {
    return ""
  }
  return [group_body $text [lindex $match 1]]
}

proc view_insertion {view master pin type} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set body [named_group [named_group $text cell $master] pin $pin]
  if {$body eq ""} {
    unavailable "no pin $pin of $master in $view"
  }
  foreach match [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body] {
    set arc [group_body $body [lindex $match 1]]
    if {[regexp "timing_type\\s*:\\s*$type\\s*;" $arc]
        && [regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*(-?[0-9.eE+-]+)\s*"\s*\)} $arc -> value]} {
      return $value
    }
  }
  unavailable "no $type arc with a rise value on $master/$pin in $view"
}

set views {}
foreach master [lsort -unique [dict values $blocks]] {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] != 1} {
    unavailable "[llength $cells] timing views of $master"
  }
  dict set views $master [get_property [get_property [lindex $cells 0] library] filename]
}

# Late arrivals at the slow corner and early ones at the fast corner
set arrival [dict get {SS arrival_max_rise TT "" FF arrival_min_rise} $corner]
set side [dict get {SS late TT "" FF early} $corner]

foreach clock {clk ring_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    unavailable "the constraints define no clock $clock"
  }
  if {$mode ne "func" || $arrival eq ""} {
    continue
  }

  # Arrival spread of the top's own registers. Clock gates are no sinks of the tree.
  set times {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[dict exists $blocks [get_full_name $cell]] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      set time [get_property $pin $arrival]
      if {![string is double -strict $time]} {
        unavailable "no $side arrival at [get_full_name $pin]"
      }
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    unavailable "no register of the top on $clock"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  set spread_limit $limit(CLOCK_SPREAD_PS,$clock/$corner)
  judge [expr {$spread <= $spread_limit}] [format \
    "%s spread %.1f ps (%s arrivals at %d top registers, %.1f to %.1f, mean %.1f), limit %s" \
    $clock $spread $side [llength $times] [lindex $times 0] [lindex $times end] $mean $spread_limit]

  # Each block's registers against the top's mean
  foreach {name master} $blocks {
    set pin_arrival [get_property [get_pins $name/$clock] $arrival]
    if {![string is double -strict $pin_arrival]} {
      unavailable "no $side arrival at $name/$clock"
    }
    # The block's registers lie between its view's two clock-tree arcs, and we take the middle
    set insertion [expr {([view_insertion [dict get $views $master] $master $clock min_clock_tree_path] \
      + [view_insertion [dict get $views $master] $master $clock max_clock_tree_path]) / 2}]
    set offset [expr {$pin_arrival + $insertion - $mean}]
    set offset_limit $limit(CLOCK_BLOCK_OFFSET_PS,$clock)
    judge [expr {abs($offset) <= $offset_limit}] [format \
      "%s %s registers %+.1f ps against the top's mean (pin %.1f + view %.1f = %.1f), limit %s" \
      $clock $name $offset $pin_arrival $insertion [expr {$pin_arrival + $insertion}] $offset_limit]
  }
}

# Slew at the blocks' clock pins, the worse of rise and fall
foreach {name master} $blocks {
  foreach clock {clk ring_clk} {
    set pin [get_pins -quiet $name/$clock]
    if {[llength $pin] != 1} {
      unavailable "no pin $name/$clock"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      unavailable "no slew at $name/$clock"
    }
    judge [expr {$slew <= $limit(CLOCK_PIN_SLEW_PS)}] [format "%s/%s slew %.1f ps, limit %s" \
      $name $clock $slew $limit(CLOCK_PIN_SLEW_PS)]
  }
}

# Hold buffers and clock-tree cells by name
# The stage engine's hold repair names its buffers hold<N>. The tree builder's buffers, delay
# buffers and dummy loads and the register clock buffers added after the tree are counted apart.
if {$corner eq "SS" && $mode eq "func"} {
  set hold 0
  set tree 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      incr hold
    } elseif {[regexp {^(clkbuf_|delaybuf_|clkload[0-9]|eco_clock_pin_buffer_|cts_port_clock)} $name]} {
      incr tree
    }
  }
  judge [expr {$hold <= $limit(HOLD_BUFFERS_MAX)}] \
    "hold buffers $hold (clock tree cells $tree apart), limit $limit(HOLD_BUFFERS_MAX)"
}

if {$failures} {
  puts "clock figures $where: $failures failed"
  exit 1
}
puts "clock figures $where: pass"
