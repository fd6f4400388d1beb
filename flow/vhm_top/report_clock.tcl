# Clock arrival at the top's registers and at each block's clock pins, with the block's own
# insertion delay from its view, at both corners
# VHM_PARASITICS is placement or extracted. The slow corner gives late arrivals and the fast one
# early arrivals, which carry the 5% early derate.

source $::env(VHM_ROOT)/flow/lib/settings.tcl
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_ _slow.lib _fast.lib} $lib]
}
read_db $::env(VHM_DB)
load_settings
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(VHM_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $::env(VHM_ROOT)/constraints/vhm_top.func.sdc
if {$::env(VHM_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}

# Insertion delay of a block's clock pin, from the max_clock_tree_path arc of its view
proc view_insertion {lib_file pin_name} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first max_clock_tree_path $text $start]
  regexp {values\("([0-9.]+)"\)} [string range $text $arc [expr {$arc + 200}]] -> value
  return $value
}

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getName] [[$inst getMaster] getName]
  }
}

foreach clock {clk ring_clk} {
  set pins {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[dict exists $blocks [get_full_name $cell]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock==1"]
  }
  foreach corner {slow fast} {
    set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
    set times [lsort -real [lmap pin $pins {get_property $pin $arrival}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s %s: %d top registers, mean %.1f, from %.1f to %.1f ps" $clock $corner \
      [llength $times] $mean [lindex $times 0] [lindex $times end]]
    foreach {name master} $blocks {
      set lib [lsearch -inline $::env(LIB_FILES) "*/${master}_slow.lib"]
      if {$corner eq "fast"} {
        set lib [string map {_slow.lib _fast.lib} $lib]
      }
      set insertion [view_insertion $lib $clock]
      set pin_arrival [get_property [get_pins $name/$clock] $arrival]
      set total [expr {$pin_arrival + $insertion}]
      puts [format "  %-8s pin %.1f + inside %.1f = %.1f ps (%+.1f against the top's mean)" \
        $name $pin_arrival $insertion $total [expr {$total - $mean}]]
    }
  }
}
