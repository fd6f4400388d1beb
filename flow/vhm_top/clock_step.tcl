# vhm_top clock tree set-up: the blocks' clock pins leave their nets
#
# The tree builder balances the top's own registers and clock gates. RAY's and the BANKs' clock
# pins leave the nets here, and the step after the tree hangs each of them on the tree, behind a
# buffer of its own beside the pin, at the depth that the block's own insertion delay calls for
# (flow/vhm_top/clock_repair_step.tcl).

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

# The platform models clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

set ::block_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk ring_clk} {
    set iterm [$inst findITerm $name]
    lappend ::block_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 913 "clock tree: [llength $::block_clock_pins] block clock pins off their nets"

# The tree builder balances the clock gates' branches against the free registers level by level
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels]
