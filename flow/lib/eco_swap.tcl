# ECO round without routing: threshold-voltage swaps on the paths that miss hold
#
# The kit's RVT, LVT and SLVT cells share footprint and pin shapes, so a swap keeps every routed
# wire and changes only the cell's implant layers in the GDS. On the worst path that misses hold,
# a swap can make the launching clock later, the data slower or the capturing clock earlier. Each
# candidate is timed with the extracted parasitics and kept only if it raises the sum of hold
# slack below the margin without taking setup below VHM_SWAP_SETUP_FLOOR (ps) or adding a slew or
# capacitance violation. A swap that makes a clock later or earlier also moves every
# register below it, which the same check covers. Writes 6_1_fill.odb and 6_1_fill.sdc.
source $::env(VHM_ROOT)/flow/lib/eco_load.tcl

eco_summary "as routed"

set margin $::env(HOLD_SLACK_MARGIN)
set flavours {R L SL}

# Hold slack below the margin, summed over endpoints and corners (ps, zero when met)
proc hold_shortfall {} {
  set sum 0.0
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $::margin] {
      set sum [expr {$sum + [get_property $path slack] - $::margin}]
    }
  }
  return $sum
}

proc violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Cell of the other flavour one step slower (-1) or faster (+1), or nothing
proc flavour_step {cell step} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $base[lindex $::flavours $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Cells that drive a clock pin, from the pin back to the clock port, nearest first. Buffers have
# one input and a clock gate one clock pin.
proc clock_chain {pin} {
  set chain {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $pin] > 1} {
      set pin [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==1"]
    }
    if {[llength $pin] != 1} {
      break
    }
    lappend chain $cell
    set pin [lindex $pin 0]
  }
  return $chain
}

# Clock trees of a path's start or end cell (a block can have more than one clock pin)
proc register_clock_chains {pin} {
  set chains {}
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction==input && is_clock==1"] {
    set chains [concat $chains [clock_chain $clock_pin]]
  }
  return $chains
}

# Candidate swaps of one path: {cell step} pairs
proc path_moves {path} {
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set launch [register_clock_chains [get_property $path startpoint]]
  set capture [register_clock_chains [get_property $path endpoint]]
  set launch_names [lmap cell $launch {get_full_name $cell}]
  set capture_names [lmap cell $capture {get_full_name $cell}]
  set moves {}
  foreach cell $launch {
    if {[get_full_name $cell] ni $capture_names} {
      lappend moves $cell -1
    }
  }
  foreach cell $capture {
    if {[get_full_name $cell] ni $launch_names} {
      lappend moves $cell 1
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ne $start && $name ne $end && [get_property $pin direction] eq "output"} {
      lappend moves $cell -1
    }
  }
  return $moves
}

# Endpoint, slack and candidate swaps of the worst path that misses hold, leaving out the skipped
# endpoints. Path objects do not outlive the next timing update, so none is kept.
proc worst_hold_path {skipped} {
  set worst {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $::margin -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $skipped $endpoint]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $endpoint $slack [path_moves $path]]
      }
      break
    }
  }
  return $worst
}

# Greedy swaps
set setup_floor [expr {min([worst_slack -max], $::env(VHM_SWAP_SETUP_FLOOR))}]
set allowed [violations]
set shortfall [hold_shortfall]
set skipped {}
set swaps 0
puts [format "swap: hold shortfall %.1f ps, setup floor %.1f ps, %d slew and capacitance violations" \
  $shortfall $setup_floor $allowed]
while {$shortfall < 0.0} {
  set worst [worst_hold_path $skipped]
  if {$worst eq ""} {
    break
  }
  lassign $worst endpoint slack moves
  set best ""
  set best_shortfall $shortfall
  foreach {cell step} $moves {
    set target [flavour_step $cell $step]
    if {$target eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    replace_cell $cell $target
    set trial [hold_shortfall]
    if {$trial > $best_shortfall + 0.05 && [worst_slack -max] >= $setup_floor && [violations] <= $allowed} {
      set best [list $cell $master $target]
      set best_shortfall $trial
    }
    replace_cell $cell $master
  }
  if {$best eq ""} {
    puts [format "swap: no swap helps %s (%.1f ps)" $endpoint $slack]
    dict set skipped $endpoint 1
    continue
  }
  lassign $best cell master target
  replace_cell $cell $target
  incr swaps
  puts [format "swap: %s %s to %s for %s, hold shortfall %.1f ps" [get_full_name $cell] $master $target $endpoint $best_shortfall]
  set shortfall $best_shortfall
}
# Slew
# A pin a few ps over its slew limit after the full reroute has its net's driver swapped one
# flavour faster, kept only if that lowers the violations and leaves hold and setup as checked
# above.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set over [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report]
puts "swap: [expr {[llength $over] / 2}] pins over their slew limit"
foreach {line pin_name} $over {
  # Names hold brackets, so the pin is found by its exact name rather than by pattern
  set pin [sta::find_pin $pin_name]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {$pin eq "NULL" || [llength $driver] != 1} {
    puts "swap: no single driver of $pin_name"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set target [flavour_step $cell 1]
  if {$target eq ""} {
    puts "swap: no faster flavour of [get_property $cell ref_name] for the slew at $pin_name"
    continue
  }
  set before [violations]
  set master [get_property $cell ref_name]
  replace_cell $cell $target
  if {[violations] < $before && [hold_shortfall] >= $shortfall - 0.05 && [worst_slack -max] >= $setup_floor} {
    incr swaps
    puts [format "swap: %s %s to %s for the slew at %s" [get_full_name $cell] $master $target $pin_name]
  } else {
    replace_cell $cell $master
    puts "swap: no swap helps the slew at $pin_name"
  }
}

puts "eco: $swaps cells swapped to another threshold voltage, 0 nets routed again"
eco_summary "after swaps, as routed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
