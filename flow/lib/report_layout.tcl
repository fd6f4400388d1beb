# Timing, clock tree and cells of a level after the clock tree, at both corners in one mode
# VHM_PARASITICS is placement (the tree's database) or extracted (the routed one).

source $::env(VHM_ROOT)/flow/lib/settings.tcl
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(VHM_DB)
load_settings
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(VHM_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Cells
set block [ord::get_db_block]
set counts {cells 0 SLVT 0 buffers 0}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[string match *_SL $name]} {
    dict incr counts SLVT
  }
}
puts [format "cells %d, area %.1f um2, SLVT %.1f%%" [dict get $counts cells] $area \
  [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]

# Timing in one mode, as sign-off reads it
set mode $::env(VHM_MODE)
set ::clock_tree_built 1
read_sdc $::env(VHM_ROOT)/constraints/$::env(VHM_LEVEL).$mode.sdc
if {$::env(VHM_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}
# Path objects live only until the next search, so each figure is read at once
proc worst_path {path_delay corner} {
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
  return [format "%.1f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach corner {slow fast} {
  set setup [worst_path max $corner]
  set hold [worst_path min $corner]
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "timing %s %s: setup %s, TNS %.1f, hold %s" $mode $corner $setup $tns $hold]
}
if {$mode ne "func"} {
  return
}

# Clock arrivals at the registers and the SRAM clock pins
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
  dict for {clock pins} $registers {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s %s: %d registers, insertion mean %.1f, from %.1f to %.1f ps (spread %.1f)" \
      $clock $corner [llength $times] $mean [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    if {$clock eq "clk"} {
      set clk_mean($corner) $mean
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock==1"] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line [get_full_name $pin]
  foreach corner {slow fast} {
    set time [expr {[dict get $arrival clk $corner] * 1e12}]
    append line [format "  %s %.1f (%+.1f)" $corner $time [expr {$time - $clk_mean($corner)}]]
  }
  puts "macro clock $line"
}
report_clock_skew -digits 1
