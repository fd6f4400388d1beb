# Every LEF and Liberty view of one revision, read back
# The netlists, parasitics and constraints are read by the timing sessions.

set revision $::env(HANDOFF_REVISION_DIR)
set levels $::env(HANDOFF_LEVELS)
set failed 0

read_lef $::env(HANDOFF_TECH_LEF)
foreach level $levels {
  read_lef $revision/$level/$level.lef
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $levels} {
      set name [$master getName]
      dict set abstracts $name [format "%s.lef: %s %.3f x %.3f um, %d pins, %d obstructions" $name $name \
        [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
        [llength [$master getMTerms]] [llength [$master getObstructions]]]
    }
  }
}
foreach level $levels {
  if {![dict exists $abstracts $level]} {
    puts "HANDOFF FAIL $level.lef holds no macro $level"
    set failed 1
  } else {
    puts "read [dict get $abstracts $level]"
  }
}

foreach level $levels {
  foreach corner {slow typical fast} {
    read_liberty $revision/$level/${level}_$corner.lib
    set cells [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cells] != 1} {
      puts "HANDOFF FAIL ${level}_$corner.lib holds no cell $level"
      set failed 1
      continue
    }
    set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
    puts "read ${level}_$corner.lib: library ${level}_$corner, cell $level, [llength $pins] pins"
  }
}
exit $failed
