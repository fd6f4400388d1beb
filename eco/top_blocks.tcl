# Block masters of the top's revision 2 from the blocks' revision 2 abstracts
read_db $::env(VHM_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc shapes {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $found]
}

proc obstructions {master} {
  set found {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lappend found [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc swap_masters {name to_lib} {
  set master [$to_lib findMaster $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $name || [[$inst getMaster] getLib] eq $to_lib} {
      continue
    }
    if {![$inst swapMaster $master]} {
      error "blocks: [$inst getName] does not take the master $name of [$to_lib getName]"
    }
    incr count
  }
  return $count
}

foreach lef $::env(VHM_BLOCK_LEFS) {
  set name [file rootname [file tail $lef]]
  set base_lib [$db findLib $name]
  if {$base_lib eq "NULL" || [$base_lib findMaster $name] eq "NULL"} {
    error "blocks: the base database has no master $name"
  }
  set base [$base_lib findMaster $name]
  ord::read_lef_cmd $lef ${name}_revision "" 0 1
  set revision [[$db findLib ${name}_revision] findMaster $name]
  if {$revision eq "NULL"} {
    error "blocks: $lef has no macro $name"
  }

  # Outline and pins must be the base's, since both are frozen. The top is routed again in full,
  # so new obstructions are only reported.
  if {[$revision getWidth] != [$base getWidth] || [$revision getHeight] != [$base getHeight]} {
    error "blocks: $name is [$revision getWidth] x [$revision getHeight] in $lef, [$base getWidth] x [$base getHeight] in the base"
  }
  if {[shapes $revision] ne [shapes $base]} {
    error "blocks: the pins of $name in $lef differ from the base's"
  }
  if {[obstructions $revision] ne [obstructions $base]} {
    puts "blocks: the obstructions of $name in $lef differ from the base's"
  }

  # A database holds one library of a name, so the abstract goes in twice: under a passing name
  # while the base library is dropped, then under the name that the flow gives it
  set count [swap_masters $name [$db findLib ${name}_revision]]
  odb::dbLib_destroy $base_lib
  read_lef -library $lef
  swap_masters $name [$db findLib $name]
  odb::dbLib_destroy [$db findLib ${name}_revision]
  puts "blocks: $count instances of $name take the master from $lef"
}

write_db $::env(VHM_START)
