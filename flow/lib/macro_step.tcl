# Macros are placed with the outline; fix them so that the macro placer leaves them alone

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
  }
}
