# The block's on-chip variation in its timing view
#
# write_timing_model leaves out every derate, so the view would time the block's clock latency
# and its paths at nominal delays, and the top read hold into a BANK 10 ps better than the flat
# netlist did. The check arcs are timed again here with the derates of the block's own
# constraints (5% on cells and nets, 10% on the memories, which have typical views only) and
# written over the model's. A hold arc is then the negative hold slack and a setup arc the period
# less the setup slack, with no input delay and no uncertainty. A Liberty arc has one delay for
# both path types, so the clock-to-output arcs are scaled by the derated to nominal ratio of their
# late path in the slow view and of their early path in the fast view, the corners at which
# setup and hold are signed off. The typical view keeps nominal output arcs.
# Sourced by views.tcl after write_timing_model, with the corner's timing loaded.

set view_file $views/${level}_$corner.lib
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

proc view_arcs {inputs outputs} {
  set arcs {}
  foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach {type delay} {hold_rising min setup_rising max} {
          set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay]
          if {[llength $paths] == 0} {
            continue
          }
          set slack [get_property [lindex $paths 0] slack]
          set value [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
          dict set arcs [list [get_full_name $port] $type $clock $edge] $value
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach delay {min max} {
          # With a zero output delay, the arrival is the hold slack, or the period less the setup slack
          set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
          if {[llength $paths] > 0} {
            set slack [get_property [lindex $paths 0] slack]
            dict set arcs [list [get_full_name $port] $delay $clock $edge] \
              [expr {$delay eq "min" ? $slack : $period - $slack}]
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $arcs
}

set nominal [view_arcs $data_inputs $data_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */[[$inst getMaster] getName]]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */[[$inst getMaster] getName]]
  }
}
set derated [view_arcs $data_inputs $data_outputs]
set output_path [dict get {slow max fast min typical ""} $corner]

# Arcs of the model, rewritten line by line
set channel [open $view_file r]
set lines [split [read $channel] \n]
close $channel
set written {}
set pin ""
set related ""
set type ""
set table ""
set check_error 0.0
set checks 0
set outputs 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
  }
  if {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && $type in {hold_rising setup_rising}} {
    set edge [string map {_constraint ""} $table]
    set key [list $pin $type $related $edge]
    if {![dict exists $nominal $key]} {
      error "views: no path for the $type arc of $pin ($edge, $related)"
    }
    set check_error [expr {max($check_error, abs([dict get $nominal $key] - $value))}]
    set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
    incr checks
  } elseif {[regexp {^(\s*values\(")([-0-9., ]+)("\);)$} $line -> head values tail] && $type eq "rising_edge"
      && $table in {cell_rise cell_fall} && $output_path ne ""} {
    set key [list $pin $output_path $related [string map {cell_ ""} $table]]
    if {![dict exists $nominal $key]} {
      error "views: no path for the clock-to-output arc of $pin ($table, $related)"
    }
    set ratio [expr {[dict get $derated $key] / [dict get $nominal $key]}]
    set scaled [lmap value [split $values ,] {format %.5f [expr {[string trim $value] * $ratio}]}]
    set line "$head[join $scaled {, }]$tail"
    incr outputs
  }
  lappend written $line
}
set channel [open $view_file w]
puts -nonewline $channel [join $written \n]
close $channel
puts [format "view: %d check arcs derated, nominal arcs timed again within %.3f ps of the model's; %d output tables scaled" \
  $checks $check_error $outputs]
