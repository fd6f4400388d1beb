# Timing of a placed level at the slow corner, in one mode
# The SDC is read as sign-off reads it; a name that matches nothing stops it, and so does an
# unconstrained endpoint.

source $::env(VHM_ROOT)/flow/lib/open.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(VHM_MODE)
read_sdc $::env(VHM_ROOT)/constraints/$::env(VHM_LEVEL).$mode.sdc
estimate_parasitics -placement

puts "check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_clock_min_period

puts "summary $mode"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
