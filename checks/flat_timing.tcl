# Flat timing across the levels, in one mode at one corner
#
# The top's netlist is linked with the blocks' own netlists in place of their timing views, and
# each level's parasitics are read onto its instances (every copy of a block from that block's
# SPEF). Environment:
#   FLAT_TOP        the top module
#   FLAT_NETLISTS   Verilog netlists, the top's and each block's
#   FLAT_LIBS       a file listing the slow corner's Liberty (cells and memories)
#   FLAT_CORNER     slow or fast; fast reads the kit's _FF_ libraries in place of _SS_
#   FLAT_SPEF       entries PATH=FILE; PATH is an instance, or - for the top itself
#   FLAT_SDC        the mode's SDC, read as sign-off reads it once the tree is built
#   FLAT_DERATE     library cells with one typical view, derated by 10% early and late as in
#                   the blocks' own SDC
# Prints FLAT lines and exits 1 on a negative setup or hold slack or a missing file. The
# parasitic annotation is reported as read.

set corner $::env(FLAT_CORNER)
set tag [dict get {slow _SS_ fast _FF_} $corner]
set label "$::env(FLAT_TOP) [file rootname [file tail $::env(FLAT_SDC)]] $corner"
proc flat_fail {message} {
  puts "FLAT FAIL $::label: $message"
  exit 1
}

set channel [open $::env(FLAT_LIBS) r]
set libs [string map [list _SS_ $tag] [read $channel]]
close $channel
catch {suppress_msg 1212}
foreach lib $libs {
  if {![file exists $lib]} {
    flat_fail "no Liberty file $lib"
  }
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    flat_fail "no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

foreach entry $::env(FLAT_SPEF) {
  lassign [split $entry =] path file
  if {![file exists $file]} {
    flat_fail "no parasitics file $file"
  }
  if {$path eq "-"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach cell $::env(FLAT_DERATE) {
  set lib_cells [get_lib_cells -quiet */$cell]
  if {[llength $lib_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $lib_cells
    set_timing_derate -late -cell_delay 1.10 $lib_cells
  }
}

report_parasitic_annotation
set instances [llength [get_cells -hierarchical *]]
puts "FLAT $label: [llength $::env(FLAT_NETLISTS)] netlists, $instances instances, [llength $::env(FLAT_SPEF)] parasitics files"

set failed 0
foreach {side path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    flat_fail "no $side path"
  }
  # A path object lasts only until the next search
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set ends [llength [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "FLAT %s: %s %.1f ps, %s to %s, %d endpoints below 0" $label $side $slack $from $to $ends]
  if {$slack < 0} {
    set failed 1
    report_checks -path_delay $path_delay -format full_clock_expanded -digits 1
  }
}
if {$failed} {
  flat_fail "negative slack"
}
puts "FLAT PASS $label"
