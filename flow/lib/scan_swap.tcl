# Scan flops in place of the plain ones, in the synthesized netlist before the floorplan
# The swap destroys and recreates each flop under its own name, so it is done before any
# constraint refers to the flops.

source $::env(VHM_ROOT)/flow/lib/settings.tcl
source $::env(VHM_ROOT)/flow/lib/scan.tcl
suppress_message STA 1212
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VHM_NETLIST)
link_design $::env(VHM_LEVEL)
load_settings

puts "scan: [swap_scan_flops] flops swapped for scan flops"
write_verilog $::env(VHM_SCAN_NETLIST)
