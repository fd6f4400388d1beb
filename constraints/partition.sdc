# Ports shared by the partitions: clocks, resets, ring and scan (ps, fF)
#
# Every partition port runs from a flop at one end to a flop at the other, so the outside and the
# inside split each clk cycle. The outside gets 60% (750 ps at 1250 ps): the top's clock-to-output
# of about 60 ps, up to 250 um of buffered channel wire at about 1 ps/um, the top's setup and the
# clock skew between the levels. The inside keeps 460 ps after the 40 ps of uncertainty for a port
# buffer, a flop's setup and up to 50 um of wire. Ring ports take the top's 45% (4.5 ns of 10 ns),
# and scan ports half of the shift period.
#
# Drivers and loads
# A port is driven by a BUFx4 in the top's channel, and loads a top wire of about 15 um
# (3 fF at about 0.2 fF/um) and a buffer input of about 1 fF.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

set clk_budget [expr {0.60 * $clk_period}]
set ring_budget 4500
set scan_budget [expr {0.50 * $clk_period}]

proc vhm_input {edge budget ports} {
  set_input_delay {*}$edge -max $budget $ports
  set_input_delay {*}$edge -min 0 $ports
}

proc vhm_output {edge budget ports} {
  set_output_delay {*}$edge -max $budget $ports
  set_output_delay {*}$edge -min 0 $ports
}

# Resets
# Both arrive already synchronized by the top, one register before the partition.
vhm_input $clk_edge $clk_budget [vhm_ports rst_n]
vhm_input $ring_edge $ring_budget [vhm_ports ring_rst_n]

# Ring
vhm_input $ring_edge $ring_budget [vhm_ports {ring_in_data* ring_in_valid}]
vhm_output $ring_edge $ring_budget [vhm_ports {ring_out_data* ring_out_valid}]

# Scan
# Chains 0 to 2 shift on clk and chain 3 on ring_clk.
vhm_input $clk_edge $scan_budget [vhm_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
vhm_input $ring_edge $scan_budget [vhm_ports {scan_in[3]}]
vhm_output $clk_edge $scan_budget [vhm_ports {scan_out[0] scan_out[1] scan_out[2]}]
vhm_output $ring_edge $scan_budget [vhm_ports {scan_out[3]}]
