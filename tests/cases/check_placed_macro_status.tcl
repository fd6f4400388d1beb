# Pool macro 3 left movable, so that a later placer could shift it
[lindex [macros_of fakeregfile_128x64 4] 3] setPlacementStatus PLACED
