# Boxes of a placed level for its picture: kind, then x0 y0 x1 y1 in um, and a macro's names

read_db $::env(VHM_DB)
set block [ord::get_db_block]
set out [open $::env(VHM_BOXES) w]

proc box_line {kind box} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $unit}] \
    [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] [expr {double([$box yMax]) / $unit}]]
}

puts $out [box_line core [$block getCoreArea]]

# Cells by kind
# Macros and hardened blocks go by their master's class, with their names for the label.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts $out "[box_line macro [$inst getBBox]] [string map {\\ {}} [$inst getName]] $master"
    continue
  }
  switch -glob -- $master {
    SDF* - DFF* { set kind flop }
    ICG* { set kind gate }
    TAPCELL* { set kind tap }
    FILLER* - DECAP* { set kind fill }
    default { set kind cell }
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Straps and pins
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE"} {
        puts $out [box_line strap_[[$wire getTechLayer] getName] $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $out [box_line pin $box]
      }
    }
  }
}
close $out
