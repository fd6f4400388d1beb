# Scan: swap in scan flops, stitch chains by location, and trace them back

# Flops of the design, by master name
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Replace each DFFHQN or DFFLQN by the scan flop of the same drive and flavour, keeping its name
# and nets. SE goes to the scan_en port; SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [plain_flops] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $master -> edge drive suffix]} {
      error "scan: $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}${suffix}]
    if {$scan_master eq "NULL"} {
      error "scan: no SDF${edge}x${drive}${suffix} for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# Driver of a net, as an instance terminal, or the port that drives it
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock port that reaches a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# A synchronizer's first stage: its D comes, through buffers and inverters only, from a flop
# of another clock or from a port named in async_ports
proc first_stage {inst domains} {
  set iterm [$inst findITerm D]
  set own [dict get $domains [$inst getName]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {[info exists ::async_ports] && [$driver getName] in $::async_ports}]
    }
    set source [$driver getInst]
    if {[dict exists $domains [$source getName]]} {
      return [expr {[dict get $domains [$source getName]] ne $own}]
    }
    set iterm [single_input $source]
    if {$iterm eq ""} {
      return 0
    }
  }
  return 0
}

proc flop_domains {flops} {
  set domains {}
  foreach inst $flops {
    dict set domains [$inst getName] [clock_root [$inst findITerm CLK]]
  }
  return $domains
}

# Order flops along a serpentine of horizontal bands, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([to_um $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split a domain's flops into balanced, compact groups: vertical slices of equal count
proc split_domain {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups {}
  set total [llength $sorted]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    lappend groups [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# Input of the chain at a scan_in port, past a port buffer if there is one
proc chain_head_net {index} {
  set net [port_net "scan_in\[$index\]"]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Hang a scan_out port's buffer on the last flop instead of the RTL's tie
proc chain_tail {index net} {
  set sink [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set tied [$sink getNet]
  while {$tied ne "NULL"} {
    set driver [net_driver $tied]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "scan: scan_out\[$index\] is driven by $master [$inst getName], not by a tie"
    }
    set sink [single_input $inst]
    set tied [$sink getNet]
  }
  if {$tied ne "NULL"} {
    $sink disconnect
    set driver [net_driver $tied]
    set others 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr others
      }
    }
    if {$others == 0 && [llength [$tied getBTerms]] == 0} {
      if {$driver ne "" && ![string match *dbBTerm* $driver]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  if {![string match *dbBTerm* $sink]} {
    $sink connect $net
    return
  }

  # Port buffering skips an output that the RTL ties, so the chain's last flop drives the port
  # through a buffer of its own, placed beside the flop
  set block [ord::get_db_block]
  set flop [[net_driver $net] getInst]
  regexp {(_ASAP7_75t_.*)$} [[$flop getMaster] getName] -> suffix
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$suffix] "scan_output_buffer_$index"]
  set output [odb::dbNet_create $block "scan_output_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $sink connect $output
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

# Stitch the chains of each clock by location; returns {index clock flops}
proc stitch_scan_chains {chain_clocks band} {
  set flops [scan_flops]
  set domains [flop_domains $flops]
  set by_clock {}
  foreach inst $flops {
    set clock [dict get $domains [$inst getName]]
    if {[lsearch -exact $chain_clocks $clock] < 0} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend by_clock $clock $inst
  }
  set chains {}
  dict for {clock members} $by_clock {
    set indices [lsearch -all -exact $chain_clocks $clock]
    foreach index $indices group [split_domain $members [llength $indices]] {
      set ordered [serpentine $group $band]
      # No chain may end on a synchronizer's first stage
      set last [expr {[llength $ordered] - 1}]
      while {$last > 0 && [first_stage [lindex $ordered $last] $domains]} {
        incr last -1
      }
      if {$last != [llength $ordered] - 1} {
        set tail [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $tail]]
      }
      set previous [chain_head_net $index]
      foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }
      chain_tail $index $previous
      lappend chains [list $index $clock $ordered]
    }
  }
  return [lsort -integer -index 0 $chains]
}
