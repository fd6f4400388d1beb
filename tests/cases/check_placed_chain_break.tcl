# Scan input of the fifth register on chain 0 left open, which ends the chain there
set net [chain_head_net 0]
for {set i 0} {$i < 5} {incr i} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
