# Floorplan helpers: macros by master, placement on the site grid, keep-outs and port sides

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count instances of $master, found [llength $found]"
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -length -1 [$a getName] [$b getName]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place a macro with its lower left corner at x y, on the site grid, and fix it
proc put_macro {inst x y orientation} {
  if {[lsearch -exact $::macro_orientations $orientation] < 0} {
    error "floorplan: orientation $orientation of [$inst getName] is not allowed"
  }
  set x [snap $x 0.054]
  set y [snap $y 0.270]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Edge of a macro that carries its pins; the kit's macros have them on the west edge in R0
proc pin_edge {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { error "floorplan: [$inst getName] in [$inst getOrient]" }
  }
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Half-density strip beside a macro's pin edge, for the hold buffers of its inputs
proc hold_room {inst} {
  lassign [macro_box $inst] x0 y0 x1 y1
  set gap $::macro_halo
  set width $::hold_room_width
  if {[pin_edge $inst] eq "west"} {
    set box [list [expr {$x0 - $gap - $width}] $y0 [expr {$x0 - $gap}] $y1]
  } else {
    set box [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $width}] $y1]
  }
  lassign $box bx0 by0 bx1 by1
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $bx0] [um $by0] [um $bx1] [um $by1]]
  $blockage setMaxDensity $::hold_room_density
  return $blockage
}

# Signal ports matching any of the patterns, each once, in name order
proc ports_matching {patterns {taken {}}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Ports along one edge between two coordinates (um), kept together and in bus order
proc ports_on_edge {names edge from to} {
  if {[llength $names] == 0} {
    return
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
}
