# LRU RAM moved 10 um south, off the north edge
set lru [lindex [macros_of fakeram7_64x28 1] 0]
lassign [$lru getLocation] x y
$lru setPlacementStatus PLACED
$lru setLocation $x [expr {$y - [um 10.0]}]
$lru setPlacementStatus FIRM
