# Clock insertion delay and skew of one level's database, at the slow corner in function

set level $::env(CHECKS_LEVEL)
foreach path [list $::env(CHECKS_DB) $::env(CHECKS_SDC)] {
  if {![file exists $path]} {
    puts "FAIL $level: clock figures not available, no file $path"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECKS_DB)
read_sdc $::env(CHECKS_SDC)

# Parasitics
# Sign-off's slow extraction when one is named (the final databases), else an estimate from
# placement. A named file that is missing fails.
if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne "" && ![file exists $::env(CHECKS_SPEF)]} {
  puts "FAIL $::env(CHECKS_LEVEL): no parasitics file $::env(CHECKS_SPEF)"
  exit 1
}
if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne ""} {
  read_spef $::env(CHECKS_SPEF)
  set parasitics "extracted ([file tail $::env(CHECKS_SPEF)])"
} else {
  source $::env(CHECKS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set failures 0

# A built tree puts the clock pins on nets driven by clock buffers (the tree builder's clknet_*,
# and at the top the branch drivers beside the block pins), in clusters far below 100 sinks.
# Before the tree the port or a gate drives hundreds of them directly.
set leaf_limit 100
set tree_share 0.9

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  puts "FAIL $level: clock figures not available, the constraints define no clock"
  exit 1
}

foreach clock $clocks {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    puts "FAIL $level $clock: no registers on the clock"
    incr failures
    continue
  }

  set loads {}
  set on_tree 0
  foreach pin $sinks {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr loads $net
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[string match clknet_* [lindex [split $net /] end]]
        || ([llength $drivers] == 1 && [string match BUF* [get_property [get_cells -of_objects $drivers] ref_name]])} {
      incr on_tree
    }
  }
  set widest [tcl::mathfunc::max {*}[dict values $loads]]
  if {$widest > $leaf_limit || $on_tree < $tree_share * [llength $sinks]} {
    puts "FAIL $level $clock: clock figures not available, no tree is built ($on_tree of [llength $sinks]\
      clock pins on tree nets, $widest on one net)"
    incr failures
    continue
  }

  # The first block of report_clock_latency is rise to rise
  with_output_to_variable text [list report_clock_latency -clocks [get_clocks $clock]]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> earliest latest]
      || ![regexp -line {^\s*(-?[0-9.]+) skew$} $text -> skew]} {
    puts "FAIL $level $clock: clock figures not available, report_clock_latency unparsed"
    puts $text
    incr failures
    continue
  }
  puts [format "ok   %s %s: insertion delay %.0f to %.0f ps, skew %.0f ps, %d clock pins, at most %d on one net, %s" \
    $level $clock $earliest $latest $skew [llength $sinks] $widest $parasitics]
}

if {$failures} {
  puts "clocks $level: $failures failed"
  exit 1
}
puts "clocks $level: pass"
