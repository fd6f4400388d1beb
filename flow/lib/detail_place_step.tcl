# Hold-room strips are released before detailed placement
# They are density limits for the global placer. The detailed placer treats every placement
# blockage as hard and then reports the fixed end caps inside a strip as out of their rows, so
# the strips are removed once global placement has spread the cells.

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 902 "hold room: $released density strips released before detailed placement"

# Buffers of design repair join the supply nets
global_connect
