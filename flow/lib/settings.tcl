# Level settings, read into the global namespace
# The stage engine sources its hooks inside a procedure, so everything shared lives at level 0.

proc load_settings {} {
  uplevel #0 [list source $::env(VHM_ROOT)/flow/$::env(VHM_LEVEL)/setup.tcl]
  if {[info exists ::env(VHM_SETTINGS)] && $::env(VHM_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(VHM_SETTINGS)]
  }
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc design_masters {type} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq $type} {
      dict set found [$master getName] 1
    }
  }
  return [dict keys $found]
}
