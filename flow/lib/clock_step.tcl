# Clock tree set-up: clock wire model and the SRAM clock pins

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

# The platform models clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked them well ahead of the registers.
# Their clock pins are taken off the net here and hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 910 "clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off their nets"
