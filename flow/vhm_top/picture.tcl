# Placement picture of a level as SVG: blocks and macros grey, registers coloured by the module
# that holds them, unnamed logic light grey, ports black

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

set palette {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf #bcbd22 #7f7f7f #393b79 #637939}
set colours {}
set shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set bbox [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    lappend shapes [box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] "#b0b0b0"]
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
puts $out "</svg>"
close $out
puts "picture: [join [dict keys $colours] { }]"
