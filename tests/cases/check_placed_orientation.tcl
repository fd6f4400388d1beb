# Bucket way 0 turned to R0, so that its pins face the west edge instead of the compare logic
set way [lindex [macros_of fakeregfile_32x46 4] 0]
$way setPlacementStatus PLACED
$way setOrient R0
$way setPlacementStatus FIRM
