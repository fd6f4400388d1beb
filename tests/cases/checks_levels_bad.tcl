# Bad databases for the level and clock checks, built from the kit's LEF alone
# CHECKS_CASE_LEVEL=vhm_top: BANKs 20 um apart and a 30 um spine, all cells SLVT.
# CHECKS_CASE_LEVEL=vhm_bank: a core at about 1% utilization, all cells SLVT, and 150 flops
# hanging on the clock port with no tree.

foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}

set db [ord::get_db]
set tech [$db getTech]
set level $::env(CHECKS_CASE_LEVEL)
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] $level]
set units [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc place {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

$block setDieArea [odb::new_Rect 0 0 [dbu 200] [dbu 450]]
$block setCoreArea [odb::new_Rect [dbu 10] [dbu 10] [dbu 190] [dbu 440]]

# Logic, all SLVT
set inverter [$db findMaster INVx1_ASAP7_75t_SL]
set flop [$db findMaster DFFHQNx1_ASAP7_75t_SL]
for {set i 0} {$i < 20} {incr i} {
  place [odb::dbInst_create $block $inverter "logic_$i"] [expr {20 + $i}] 20
}

if {$level eq "vhm_top"} {
  set lib [odb::dbLib_create $db partitions $tech]
  foreach {name width height} {vhm_bank 90 90 vhm_ray 50 140} {
    set master [odb::dbMaster_create $lib $name]
    $master setType BLOCK
    $master setWidth [dbu $width]
    $master setHeight [dbu $height]
    $master setFrozen
  }
  place [odb::dbInst_create $block [$lib findMaster vhm_ray] u_ray] 15 155
  for {set bank 0} {$bank < 4} {incr bank} {
    place [odb::dbInst_create $block [$lib findMaster vhm_bank] u_bank$bank] 95 [expr {15 + 110 * (3 - $bank)}]
  }
} else {
  set clock [odb::dbNet_create $block clk]
  set port [odb::dbBTerm_create $clock clk]
  $port setIoType INPUT
  for {set i 0} {$i < 150} {incr i} {
    set inst [odb::dbInst_create $block $flop "flop_$i"]
    place $inst [expr {20 + ($i % 50)}] [expr {40 + 2 * ($i / 50)}]
    [$inst findITerm CLK] connect $clock
  }
}

write_db $::env(CHECKS_CASE_DB)
