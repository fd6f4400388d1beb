# evict_tdata[0] moved to the west edge, opposite the eviction merge
set bterm [[ord::get_db_block] findBTerm {evict_tdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set die [[ord::get_db_block] getDieArea]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [$die xMin] [um 40.0] [expr {[$die xMin] + 100}] \
  [expr {[um 40.0] + 24}]
$bpin setPlacementStatus PLACED
