# Timing of a placed level at the slow corner, in one mode
# The SDC is read as sign-off reads it. A lookup that matches nothing, any other warning while it
# is read, and an unconstrained endpoint each fail the run.

source $::env(VHM_ROOT)/flow/lib/open.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(VHM_MODE)
set problems 0

set sdc $::env(VHM_ROOT)/constraints/$::env(VHM_LEVEL).$mode.sdc
if {[info exists ::env(VHM_SDC)] && $::env(VHM_SDC) ne ""} {
  set sdc $::env(VHM_SDC)
}
tee -variable sdc_messages [list read_sdc $sdc]
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    puts "FAIL sdc: $line"
    incr problems
  }
}
estimate_parasitics -placement

puts "check_setup"
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks}
if {[string trim $setup_messages] ne ""} {
  puts "FAIL check_setup is not clean"
  incr problems
}

# An output without a delay is no endpoint to check_setup, so each output is looked up
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
    puts "FAIL output [get_full_name $port] has no timed path"
    incr problems
  }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Worst endpoints
# One line a path: slack, gates after the launching register, start and end, to point the RTL at what to pipeline.
puts "worst setup paths"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  puts [format "  %8.1f  %3d  %s -> %s" [get_property $path slack] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "summary $mode"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {$problems} {
  puts "report_timing: $problems problems in mode $mode"
  exit 1
}
