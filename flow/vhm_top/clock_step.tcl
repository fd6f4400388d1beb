# vhm_top clock tree set-up

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

# The platform models clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Hardened blocks
# RAY and the BANKs keep their clock pins on the net. The tree builder takes each pin's insertion
# delay from the block's view and starts the pin that much earlier than the top's registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    utl::info FLW 913 "clock tree: [$inst getName] ([[$inst getMaster] getName]) stays on the tree"
  }
}
