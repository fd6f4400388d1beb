# Macros and ports of a level, right after the outline is made

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/lib/floorplan.tcl
load_settings
source $::env(VHM_ROOT)/flow/$::env(VHM_LEVEL)/floorplan.tcl
