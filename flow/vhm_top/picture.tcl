# Placement picture of a level as SVG: blocks and macros grey with their names, registers coloured
# by the module that holds them, unnamed logic light grey, ports black

read_db $::env(VHM_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set scale [expr {600.0 / max($width, $height)}]

proc box {x0 y0 x1 y1 fill} {
  upvar scale scale height height units units
  return [format {<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s"/>} \
    [expr {$x0 / $units * $scale}] [expr {($height - $y1 / $units) * $scale}] \
    [expr {max(($x1 - $x0) / $units * $scale, 0.5)}] [expr {max(($y1 - $y0) / $units * $scale, 0.5)}] $fill]
}

# Instance and master name of a block or macro, upright in a box that is clearly taller than wide.
# Characters of a sans-serif font are about 0.6 of the font size wide.
proc label {name master bbox} {
  upvar scale scale height height units units
  set short [regsub {\.u_macro$} $name {}]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $units * $scale}]
  set y [expr {($height - ([$bbox yMin] + [$bbox yMax]) / 2.0 / $units) * $scale}]
  set wide [expr {([$bbox xMax] - [$bbox xMin]) / double($units) * $scale}]
  set tall [expr {([$bbox yMax] - [$bbox yMin]) / double($units) * $scale}]
  set upright [expr {$tall > 1.25 * $wide}]
  lassign [expr {$upright ? [list $tall $wide] : [list $wide $tall]}] along across
  set characters [expr {max([string length $short], [string length $master])}]
  set size [expr {min(0.85 * $along / (0.6 * $characters), 0.6 * $across / 2.4)}]
  set turn [expr {$upright ? -90 : 0}]
  return [format {<g transform="rotate(%d %.2f %.2f)"><text x="%.2f" y="%.2f" font-family="sans-serif" font-size="%.2f" text-anchor="middle"><tspan x="%.2f" dy="-0.2em">%s</tspan><tspan x="%.2f" dy="1.2em">%s</tspan></text></g>} \
    $turn $x $y $x $y $size $x $short $x $master]
}

set palette {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf #bcbd22 #7f7f7f #393b79 #637939}
set colours {}
set shapes {}
set labels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend shapes [box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] "#b0b0b0"]
    lappend labels [list [string map {\\ {}} [$inst getName]] [$master getName] $bbox]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set module [lindex [split [$inst getName] .] 0]
  if {$module eq [$inst getName]} {
    lappend shapes [box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] "#dddddd"]
    continue
  }
  set module [string map {\\ {}} $module]
  if {![dict exists $colours $module]} {
    dict set colours $module [lindex $palette [expr {[dict size $colours] % [llength $palette]}]]
  }
  lappend shapes [box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [dict get $colours $module]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set bbox [$bpin getBBox]
    lappend shapes [box [expr {[$bbox xMin] - $units}] [expr {[$bbox yMin] - $units / 4}] \
      [expr {[$bbox xMax] + $units}] [expr {[$bbox yMax] + $units / 4}] "#000000"]
  }
}

set out [open $::env(VHM_PICTURE) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} \
  [expr {int($width * $scale) + 1}] [expr {int($height * $scale) + 1}]]
puts $out [box 0 0 [$die xMax] [$die yMax] "#ffffff"]
puts $out [join $shapes \n]
foreach entry $labels {
  puts $out [label {*}$entry]
}
puts $out "</svg>"
close $out
puts "picture: [join [dict keys $colours] { }]"
