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
#   FLAT_SDC_OUT    where the constraints are written as read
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

# Port delays against the top's own registers
# Sign-off reads the blocks as timing views, so the mean clock arrival that the SDC's port delays
# count from takes in the top's own registers only. Here the blocks' registers are in the netlist
# too and would move that reference. While the SDC is read, register clock pins (which the SDC's
# helper lists with sta::all_registers -clock_pins) are therefore given for the top's own cells
# alone. Lists of data pins, outputs and cells keep every register, since the crossings inside the
# blocks are found from them.
set top [sta::top_instance]
set own_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[$pin instance] parent] eq $top} {
    dict set own_clock_pins [get_full_name $pin] $pin
  }
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_flat {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set own {}
  foreach pin $found {
    if {[dict exists $::own_clock_pins [get_full_name $pin]]} {
      lappend own $pin
    }
  }
  return $own
}
set ::clock_tree_built 1
set sdc_failed [catch {read_sdc $::env(FLAT_SDC)} sdc_error]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_failed} {
  flat_fail "the SDC stops: $sdc_error"
}
set_propagated_clock [all_clocks]

# Reference pins of the port delays
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)
set channel [open $::env(FLAT_SDC_OUT) r]
set references [regexp -all -inline {\-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]} [read $channel]]
close $channel
set referred {}
set referred_pins {}
foreach {match name} $references {
  set pin [string trim $name "{}"]
  if {[lsearch -exact $referred_pins $pin] >= 0} {
    continue
  }
  lappend referred_pins $pin
  if {![dict exists $own_clock_pins $pin]} {
    flat_fail "port delays refer to $pin, which is no register of the top's own"
  }
  set clocks [lsort -unique [get_property [dict get $own_clock_pins $pin] clocks]]
  lappend referred "$pin ([join [lmap clock $clocks {get_name $clock}] {, }])"
}
if {[llength $referred] == 0} {
  set referred {"the ideal clock edge"}
}
puts "FLAT $label: port delays refer to [join $referred {; }], of [dict size $own_clock_pins] top register clock pins"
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
