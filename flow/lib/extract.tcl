# Parasitics of a routed database (VHM_DB) into VHM_SPEF, in a session of their own
# The kit has one set of extraction rules, which serves every corner.
source $::env(VHM_ROOT)/flow/lib/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VHM_SPEF)
puts "extract: $::env(VHM_SPEF) from $::env(VHM_DB)"
