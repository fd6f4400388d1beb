# Shared definitions for every level and mode (ps, fF)

# Lookups that must match
# A name that matches nothing is an error, so a renamed register can never drop a constraint.
proc vhm_must {kind objects pattern} {
  if {[llength $objects] == 0} {
    error "constraints: $kind '$pattern' matches nothing"
  }
  return $objects
}

proc vhm_pins {pattern} {
  return [vhm_must pins [get_pins -hierarchical $pattern] $pattern]
}

proc vhm_cells {pattern} {
  return [vhm_must cells [get_cells -hierarchical $pattern] $pattern]
}

proc vhm_ports {pattern} {
  return [vhm_must ports [get_ports $pattern] $pattern]
}

# Registers among the cells matching a pattern that a clock reaches
proc vhm_registers {clock pattern} {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set found {}
  foreach cell [get_cells -hierarchical $pattern] {
    if {[dict exists $clocked [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return [vhm_must "$clock registers" $found $pattern]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
