# Setup and hold of one level at one corner and mode, read from its hand-off files alone

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set files $::env(HANDOFF_FILES)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set label "$level $mode $corner_name"

proc handoff_fail {message} {
  puts "HANDOFF FAIL $::label: $message"
  exit 1
}

proc must_exist {file} {
  if {![file exists $file]} {
    handoff_fail "no file $file"
  }
  return $file
}

# Liberty of this corner
# The level's library list is the slow one. The kit's files carry the corner in their names, and a
# hardened block's view is taken from this revision's hand-off at the same corner.
set channel [open [must_exist $::env(HANDOFF_LIB_LIST)] r]
set listed [read $channel]
close $channel
set libs {}
set blocks {}
set typical_only {}
foreach lib $listed {
  if {[regexp {^(vhm_[a-z]+)_slow\.lib$} [file tail $lib] -> block]} {
    lappend blocks $block
    lappend libs $::env(HANDOFF_REVISION_DIR)/$block/${block}_$corner.lib
  } elseif {[string first _SS_ $lib] >= 0} {
    lappend libs [string map [list _SS_ _${corner_name}_] $lib]
  } else {
    lappend typical_only [file rootname [file tail $lib]]
    lappend libs $lib
  }
}
catch {suppress_msg 1212}
foreach lib $libs {
  read_liberty [must_exist $lib]
}

read_verilog [must_exist $files/$level.v]
link_design $level
read_spef [must_exist $files/${level}_$corner.spef]
read_sdc [must_exist $files/$level.$mode.sdc]

# Parasitics on every loaded net
# The clock tree's dummy loads and the unused point bits drive nothing, so only a driver with loads counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set found 0
  set net ""
  foreach pattern [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
      set found 1
      set net [$pin net]
      break
    }
    if {[llength [get_ports -quiet $pattern]] == 1} {
      set found 1
      set net [get_nets -quiet $pattern]
      break
    }
  }
  if {!$found} {
    handoff_fail "unannotated driver $name not found in the netlist"
  }
  if {$net ne "NULL" && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  handoff_fail "$unannotated loaded nets have no parasitics in ${level}_$corner.spef"
}

# Worst path of a search, as one line: slack, start and end
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend inputs $port
  }
}
set block_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $blocks} {
    lappend block_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}

set summary {}
set reports {}
foreach {check delay} {setup max hold min} {
  set path [worst -path_delay $delay]
  if {$path eq ""} {
    handoff_fail "no $check path"
  }
  lassign $path slack from to
  lappend summary [format "%-18s %8.1f ps  TNS %8.1f ps  %5d violating endpoints  %s -> %s" $check $slack \
    [total_negative_slack -$delay] [sta::endpoint_violation_count $delay] [get_full_name $from] [get_full_name $to]]
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1
  lappend reports "Worst $check path" [sta::redirect_string_end]
}

# Hold margins at the inputs
# The margin that the SoC, or the top for a block, keeps on its side of a minimum input delay of 0.
set path [worst -path_delay min -from $inputs]
if {$path eq ""} {
  handoff_fail "no hold path from the inputs"
}
lassign $path slack from to
lappend summary [format "%-18s %8.1f ps  %s -> %s" "hold from inputs" $slack [get_full_name $from] [get_full_name $to]]
if {[llength $block_pins] > 0} {
  set path [worst -path_delay min -to $block_pins]
  if {$path eq ""} {
    handoff_fail "no hold path into the blocks"
  }
  lassign $path slack from to
  lappend summary [format "%-18s %8.1f ps  %s -> %s" "hold into blocks" $slack [get_full_name $from] [get_full_name $to]]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "$level, mode $mode, corner $corner_name: setup and hold from the hand-off files (OpenSTA)"
puts $channel ""
puts $channel "netlist      $level.v"
puts $channel "parasitics   ${level}_$corner.spef, every loaded net annotated"
puts $channel "constraints  $level.$mode.sdc"
puts $channel "libraries    the kit's $corner_name cells[join [lmap block $blocks {string cat ", ${block}_$corner.lib"}] {}]"
if {[llength $typical_only] > 0} {
  puts $channel "typical only [join $typical_only {, }] (derated by the constraints)"
}
puts $channel ""
puts $channel [join $summary \n]
foreach {title text} $reports {
  puts $channel ""
  puts $channel $title
  puts $channel [string trimright $text]
}
close $channel
puts "HANDOFF $label: [lindex $summary 0]"
puts "HANDOFF $label: [lindex $summary 1]"
