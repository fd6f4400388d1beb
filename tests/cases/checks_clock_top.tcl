# Bad top database for the clock figures, built from the kit's LEF alone
# One flop on clk sits behind six buffers, BANK0's clk pin carries 200 fF (checks_clock_bank_*.lib)
# and three instances carry the hold repair's names.

foreach lef $::env(CHECKS_LEFS) {
  read_lef $lef
}

set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] clock_case]
set units [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc place {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc input_net {name} {
  set net [odb::dbNet_create $::block $name]
  [odb::dbBTerm_create $net $name] setIoType INPUT
  return $net
}

$block setDieArea [odb::new_Rect 0 0 [dbu 200] [dbu 200]]
$block setCoreArea [odb::new_Rect [dbu 10] [dbu 10] [dbu 190] [dbu 190]]
set flop [$db findMaster DFFHQNx1_ASAP7_75t_SL]
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]
set clk [input_net clk]
set ring_clk [input_net ring_clk]

# BANK0 as a hardened block with its two clock pins
set lib [odb::dbLib_create $db partitions $tech]
set master [odb::dbMaster_create $lib vhm_bank]
$master setType BLOCK
$master setWidth [dbu 90]
$master setHeight [dbu 90]
foreach pin {clk ring_clk} {
  odb::dbMTerm_create $master $pin INPUT CLOCK
}
$master setFrozen
set bank [odb::dbInst_create $block $master u_bank0]
place $bank 100 100
[$bank findITerm clk] connect $clk
[$bank findITerm ring_clk] connect $ring_clk

# Top registers, four on the clk port and one behind the buffer chain
for {set i 0} {$i < 4} {incr i} {
  set inst [odb::dbInst_create $block $flop "flop_$i"]
  place $inst 20 [expr {20 + 2 * $i}]
  [$inst findITerm CLK] connect $clk
}
set net $clk
for {set i 0} {$i < 6} {incr i} {
  set inst [odb::dbInst_create $block $buffer "chain_$i"]
  place $inst [expr {30 + 2 * $i}] 20
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "chain_$i"]
  [$inst findITerm Y] connect $net
}
set inst [odb::dbInst_create $block $flop late_flop]
place $inst 50 20
[$inst findITerm CLK] connect $net
for {set i 0} {$i < 2} {incr i} {
  set inst [odb::dbInst_create $block $flop "ring_flop_$i"]
  place $inst 20 [expr {40 + 2 * $i}]
  [$inst findITerm CLK] connect $ring_clk
}

# Names of the hold repair's buffers
for {set i 1} {$i <= 3} {incr i} {
  place [odb::dbInst_create $block $buffer "hold$i"] [expr {20 + 2 * $i}] 60
}

write_db $::env(CHECKS_CASE_DB)
