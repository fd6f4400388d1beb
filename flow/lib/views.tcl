# Hand-off views of a routed level
# VHM_CORNER slow, typical or fast writes that corner's SPEF and Liberty; design writes the
# abstract, the netlist and the SDC. Each corner runs in a session of its own, because with several
# corners loaded every timing model takes the slow clock-to-output. The clocks come in at the
# input slew that the views' SDC sets, and the top keeps its block pins within it.

set corner $::env(VHM_CORNER)
set level $::env(VHM_LEVEL)
set views $::env(VHM_VIEWS)
set corner_tags {slow _SS_ typical _TT_ fast _FF_ design _SS_}
# The kit's libraries carry the corner in their names, and the blocks' views that a top reads end
# in the corner's name
set view_corner [expr {$corner eq "design" ? "slow" : $corner}]
set ::env(LIB_FILES) [string map [list _SS_ [dict get $corner_tags $corner] _slow.lib _$view_corner.lib] \
  $::env(LIB_FILES)]
source $::env(VHM_ROOT)/flow/lib/open.tcl

if {$corner ne "design"} {
  # The kit has one set of extraction rules, so the corners differ in their cells only
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${level}_$corner.spef
  read_spef $views/${level}_$corner.spef

  # The top balances its tree against the block's insertion delay, which the model keeps
  read_sdc $::env(VHM_ROOT)/constraints/$level.views.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
  source $::env(VHM_ROOT)/flow/lib/views_derate.tcl
  puts "view: $level $corner from $::env(VHM_DB)"
} else {
  # Abstract, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$level.v

  # The SDC as sign-off reads it in the functional mode, with its port delays against the tree
  read_spef $views/${level}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(VHM_ROOT)/constraints/$level.func.sdc
  write_sdc -no_timestamp $views/$level.sdc
  puts "view: $level abstract, netlist and SDC from $::env(VHM_DB)"
}
