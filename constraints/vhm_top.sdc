# vhm_top constraints (ps, fF)

source constraints/common.sdc
source constraints/clocks.sdc

# Drivers and loads
# The front end, the DMA and the SoC's ring and scan logic drive every input through a BUFx4 and
# load every output with about 15 um of wire and a buffer input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

proc vhm_input {edge budget ports} {
  set_input_delay {*}$edge -max $budget $ports
  set_input_delay {*}$edge -min 0 $ports
}

proc vhm_output {edge budget ports} {
  set_output_delay {*}$edge -max $budget $ports
  set_output_delay {*}$edge -min 0 $ports
}

# In shift mode the functional ports keep their budgets as fractions of the clk period.
set points_budget [expr {0.40 * $clk_period}]
set blocks_budget [expr {0.50 * $clk_period}]
set ring_budget 4500
set scan_budget [expr {0.50 * $clk_period}]
if {$sdc_mode eq "flow"} {
  # The flow's own mode times the scan ports at the function period, where they never switch.
  # Their budget there is left to the shift mode, which sign-off times at 10 ns.
  set scan_budget 0
}

# Points
vhm_input $clk_edge $points_budget [vhm_ports {pts_tdata* pts_tuser pts_tlast pts_tvalid}]
vhm_output $clk_edge $points_budget [vhm_ports pts_tready]

# Blocks
vhm_output $clk_edge $blocks_budget [vhm_ports {blk_tdata* blk_tlast blk_tvalid}]
vhm_input $clk_edge $blocks_budget [vhm_ports blk_tready]

# Ring
vhm_input $ring_edge $ring_budget [vhm_ports {ring_in_data* ring_in_valid}]
vhm_output $ring_edge $ring_budget [vhm_ports {ring_out_data* ring_out_valid}]

# Scan
# Chain 4g+3 of every group of four shifts on ring_clk, the others on clk.
set clk_scan_in {}
set ring_scan_in {}
set clk_scan_out {}
set ring_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain % 4 == 3} {
    lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
vhm_input $clk_edge $scan_budget [concat [vhm_ports scan_en] $clk_scan_in]
vhm_input $ring_edge $scan_budget $ring_scan_in
vhm_output $clk_edge $scan_budget $clk_scan_out
vhm_output $ring_edge $scan_budget $ring_scan_out

# Resets
vhm_input $clk_edge 0 [vhm_ports rst_n]
vhm_input $ring_edge 0 [vhm_ports ring_rst_n]
# Both resets are asynchronous and reach only their synchronizer's first stage, which gets one
# clk period like a crossing
set_max_delay 1250 -ignore_clock_latency -from [vhm_ports {rst_n ring_rst_n}]
# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from [vhm_ports {rst_n ring_rst_n}]

source constraints/crossings.sdc
