# Floorplan targets of one level's database: utilization, SLVT share and top channels

set level $::env(CHECKS_LEVEL)
if {![file exists $::env(CHECKS_DB)]} {
  puts "FAIL $level: no database $::env(CHECKS_DB)"
  exit 1
}
read_db $::env(CHECKS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# Targets of the specification
# Utilization is held to the flow's placement tolerance of 4 points at every stage, since the
# outline already allows for the growth from repair and the clock tree.
set utilization_target [dict get {vhm_bank 0.46 vhm_ray 0.54 vhm_top {}} $level]
set utilization_tolerance 0.04
set slvt_limit 0.25
set channel_limit 12.0

proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Utilization
# Cells, taps and macros over the core, leaving out fill and decap.
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$unplaced} {
  fail "$level: $unplaced instances are not placed"
}
if {$core_area <= 0} {
  fail "$level: the database has no core area"
} elseif {$utilization_target eq ""} {
  pass [format "%s: utilization %.1f%% (no target, the top follows its blocks)" $level [expr {100 * $used / $core_area}]]
} else {
  set utilization [expr {$used / $core_area}]
  set text [format "%s: utilization %.1f%%, target %.0f%% within %.0f points" $level [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $text
  } else {
    pass $text
  }
}

# Threshold voltage
# Share of the standard cells that carry logic, by the flavour suffix of their master.
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "$level: [$inst getName] is a [$master getName], of no known flavour"
    continue
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  fail "$level: no standard cells"
} else {
  set share [expr {double([dict get $flavours SL]) / $cells}]
  set text [format "%s: SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%" $level \
    [expr {100 * $share}] $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
    [expr {100 * $slvt_limit}]]
  if {$share > $slvt_limit} {
    fail $text
  } else {
    pass $text
  }
}

# Channels of the top
# The BANKs form one column east of RAY. Channels are measured between the blocks' outlines.
if {$level eq "vhm_top"} {
  set banks {}
  set rays {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      vhm_bank {lappend banks $inst}
      vhm_ray {lappend rays $inst}
    }
  }
  if {[llength $banks] != 4 || [llength $rays] != 1} {
    fail "vhm_top: [llength $rays] RAY and [llength $banks] BANK instances, expected 1 and 4"
  } else {
    set boxes {}
    foreach inst $banks {
      set box [$inst getBBox]
      lappend boxes [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]] [$inst getName]]
    }
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < 4} {incr i} {
      lassign [lindex $boxes [expr {$i - 1}]] south_y0 south_y1 south_x0 south_x1 south
      lassign [lindex $boxes $i] north_y0 north_y1 north_x0 north_x1 north
      set width [expr {$north_y0 - $south_y1}]
      set text [format "vhm_top: channel between %s and %s is %.2f um, limit %.0f um" $south $north $width $channel_limit]
      if {$width > $channel_limit || $width < 0} {
        fail $text
      } else {
        pass $text
      }
      if {$north_x1 <= $south_x0 || $south_x1 <= $north_x0} {
        fail "vhm_top: $south and $north do not share a column"
      }
    }
    set ray_box [[lindex $rays 0] getBBox]
    set column_west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    set width [expr {$column_west - [um [$ray_box xMax]]}]
    set text [format "vhm_top: spine between RAY and the bank column is %.2f um, limit %.0f um" $width $channel_limit]
    if {$width > $channel_limit || $width < 0} {
      fail $text
    } else {
      pass $text
    }
  }
}

if {$failures} {
  puts "levels $level: $failures failed"
  exit 1
}
puts "levels $level: pass"
