# Chain 0 re-stitched to end on the first stage of a clk-domain synchronizer
set flops [scan_flops]
set domains [flop_domains $flops]
set stage ""
foreach inst $flops {
  if {[dict get $domains [$inst getName]] eq "clk" && [first_stage $inst $domains]} {
    set stage $inst
    break
  }
}
if {$stage eq ""} {
  error "no clk-domain synchronizer stage found"
}

# Take the stage out of its own chain
set before [[$stage findITerm SI] getNet]
set after [[$stage findITerm QN] getNet]
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $before
  }
}
foreach bterm [$after getBTerms] {
  $bterm disconnect
  $bterm connect $before
}
[$stage findITerm SI] disconnect

# Hang it after the last register of chain 0, ahead of the port buffer if there is one
set out [[ord::get_db_block] findBTerm {scan_out[0]}]
set sink $out
set driver [net_driver [$out getNet]]
if {$driver ne "" && ![string match *dbBTerm* $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set sink [single_input [$driver getInst]]
}
set tail [$sink getNet]
$sink disconnect
[$stage findITerm SI] connect $tail
$sink connect $after
