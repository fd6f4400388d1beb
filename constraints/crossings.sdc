# Bounded crossings between clk and ring_clk (ps)
# The two clocks are asynchronous. A crossing ends either on a vhm_sync first stage, fed by one
# register of the other clock, or on a vhm_cdc_bundle's data register, loaded from its hold
# register under the synchronized request. Both kinds are found from the netlist, because
# synthesis names a register after any of the wires that it drives. Each is bounded to one period
# of the faster clock, so that a bundle's word settles well before its request is seen.

set crossing_bound 1250

proc vhm_crossing_ends {from to} {
  # A hardened block's timing view is clocked by both clocks, and its own crossings are
  # constrained inside it, so its pins are neither sources nor ends here.
  set to_cells {}
  foreach cell [all_registers -clock $to -cells] {
    dict set to_cells [get_full_name $cell] 1
  }
  set both {}
  foreach cell [all_registers -clock $from -cells] {
    if {[dict exists $to_cells [get_full_name $cell]]} {
      dict set both [get_full_name $cell] 1
    }
  }
  set sources {}
  foreach pin [all_registers -clock $from -output_pins] {
    set name [get_full_name $pin]
    if {![dict exists $both [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      lappend sources $pin
    }
  }
  set targets {}
  foreach pin [all_registers -clock $to -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $both [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      dict set targets $name $pin
    }
  }
  set ends {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $targets $name]} {
      lappend ends [dict get $targets $name]
    }
  }
  return $ends
}

proc vhm_clocked_by {clock cells} {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $clocked [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

foreach {from to} {ring_clk clk clk ring_clk} {
  set stages {}
  set loads {}
  set holds {}
  foreach end [vhm_crossing_ends $from $to] {
    set starts [vhm_clocked_by $from [get_fanin -to $end -startpoints_only -only_cells -flat]]
    if {[llength $starts] == 1 && [llength [get_fanin -to $end -startpoints_only -only_cells -flat]] == 1} {
      lappend stages $end
    } else {
      lappend loads $end
      lappend holds {*}$starts
    }
  }
  vhm_must "synchronizer stages from $from" $stages $to

  # A first stage samples a level from the other clock, and the bound leaves it the rest of its cycle to resolve
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to $stages
  # Hold between unrelated clocks has no meaning
  set_false_path -hold -from [get_clocks $from] -to $stages

  if {[llength $loads]} {
    # The destination takes a bundle's hold register two synchronizer stages after the request, so the word is stable
    set_max_delay $crossing_bound -ignore_clock_latency -from [lsort -unique $holds] -to $loads
    # Hold between unrelated clocks has no meaning
    set_false_path -hold -from [lsort -unique $holds] -to $loads
  }
}
