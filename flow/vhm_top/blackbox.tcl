# Hardened blocks as bare black boxes in the top's netlist
# The front end copies every parameter of a black-boxed module onto its instances, but the
# blocks are placed from views without parameters, so each instance drops them here.

foreach block {vhm_ray vhm_bank} {
  set dump $::env(OBJECTS_DIR)/$block.parameters.il
  tee -q -o $dump dump t:$block
  set channel [open $dump r]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  set names [lsort -unique $names]
  foreach name $names {
    setparam -unset $name t:$block
  }
  log "blackbox: $block instances without parameters $names"
}
