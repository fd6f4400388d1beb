# SRAM clock pins back on the register tree, then timing repair at both corners

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

set block [ord::get_db_block]

# Buffers of the tree that drive registers, by the root net that they hang from
# The walk stops at clock gates, so an SRAM on a free clock never joins a gated branch.
proc clock_leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        set drives_registers 0
        foreach sink [[$output getNet] getITerms] {
          if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
            set drives_registers 1
            break
          }
        }
        if {$drives_registers} {
          lappend leaves $inst
        }
        lappend nets [$output getNet]
      }
    }
  }
  return $leaves
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pins. The buffer hangs from the net that
# feeds the nearest leaf buffer, so the macro's pins sit at about the registers' insertion delay.
# One leaf buffer could not drive them, since every SRAM clock pin loads 25 fF.
set buffer_master [[ord::get_db] findMaster $::env(VHM_MACRO_CLOCK_BUFFER)]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros [list $inst_name $net_name] $pin_name
}
set count 0
dict for {key pin_names} $macros {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set iterms [lmap name $pin_names {$inst findITerm $name}]
  lassign [pin_point [lindex $iterms 0]] x y

  set nearest ""
  set best 0
  foreach leaf [clock_leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 911 "clock tree: no leaf buffer on $net_name for $inst_name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 912 [format "clock tree: %s %s on %s, beside leaf %s %.1f um away" $inst_name \
    [join $pin_names /] [$buffer getName] [$nearest getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
  incr count
}
global_connect

# Timing repair
# Port delays count from the tree's mean arrival once the tree is built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(VHM_STAGE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
puts "clock tree summary"
report_wns -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  foreach {side path_delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack] 0]
    puts [format "worst %s slack %s %.1f" $side $corner [get_property $path slack]]
  }
}
report_clock_skew -digits 1
