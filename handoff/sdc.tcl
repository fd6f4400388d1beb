# A mode's constraints as sign-off reads them once the tree is built, written out whole
# The port delays then refer to a register's clock pin, so the file reads without the project's
# procedures and without sign-off's SDC library.

source $::env(VHM_ROOT)/flow/lib/open.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VHM_ROOT)/constraints/$::env(VHM_LEVEL).$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: $::env(VHM_LEVEL) $::env(HANDOFF_MODE) constraints from $::env(VHM_DB)"
