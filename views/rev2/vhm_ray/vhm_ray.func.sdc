###############################################################################
# Created by write_sdc
###############################################################################
current_design vhm_ray
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_clock_uncertainty -setup 40.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 40.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {flush_req}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {flush_req}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[0]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[10]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[11]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[12]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[13]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[14]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[15]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[1]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[2]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[3]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[4]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[5]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[6]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[7]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[8]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[9]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_credit[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[0]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[10]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[11]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[12]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[13]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[14]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[15]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[16]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[17]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[18]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[19]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[1]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[20]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[21]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[22]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[23]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[24]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[25]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[26]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[27]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[28]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[29]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[2]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[30]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[31]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[32]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[33]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[34]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[35]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[36]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[37]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[38]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[39]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[3]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[40]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[41]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[42]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[43]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[44]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[45]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[46]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[47]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[48]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[49]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[4]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[50]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[51]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[52]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[53]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[54]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[55]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[56]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[57]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[58]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[59]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[5]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[60]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[61]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[62]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[63]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[6]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[7]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[8]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[9]}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tlast}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tuser}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tuser}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tvalid}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {rst_n}]
set_input_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 625.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[0]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[1]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[2]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[3]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[4]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[5]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[6]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[7]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_bank[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[0]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[100]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[100]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[101]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[101]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[102]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[102]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[103]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[103]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[104]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[104]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[105]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[105]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[106]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[106]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[107]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[107]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[108]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[108]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[109]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[109]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[10]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[110]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[110]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[111]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[111]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[112]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[112]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[113]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[113]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[114]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[114]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[115]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[115]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[116]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[116]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[117]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[117]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[118]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[118]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[119]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[119]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[11]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[120]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[120]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[121]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[121]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[122]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[122]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[123]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[123]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[124]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[124]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[125]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[125]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[126]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[126]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[127]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[127]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[128]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[128]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[129]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[129]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[12]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[130]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[130]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[131]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[131]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[132]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[132]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[133]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[133]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[134]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[134]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[135]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[135]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[136]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[136]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[137]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[137]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[138]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[138]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[139]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[139]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[13]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[140]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[140]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[141]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[141]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[142]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[142]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[143]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[143]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[144]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[144]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[145]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[145]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[146]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[146]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[147]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[147]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[148]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[148]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[149]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[149]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[14]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[150]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[150]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[151]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[151]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[152]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[152]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[153]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[153]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[154]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[154]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[155]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[155]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[156]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[156]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[157]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[157]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[158]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[158]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[159]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[159]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[15]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[160]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[160]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[161]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[161]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[162]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[162]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[163]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[163]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[164]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[164]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[165]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[165]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[166]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[166]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[167]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[167]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[168]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[168]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[169]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[169]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[16]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[170]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[170]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[171]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[171]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[172]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[172]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[173]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[173]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[174]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[174]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[175]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[175]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[176]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[176]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[177]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[177]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[178]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[178]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[179]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[179]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[17]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[18]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[19]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[1]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[20]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[21]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[22]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[23]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[24]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[25]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[26]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[27]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[28]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[29]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[2]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[30]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[31]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[32]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[33]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[34]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[35]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[36]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[37]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[38]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[39]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[3]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[40]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[41]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[42]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[43]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[44]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[45]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[46]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[47]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[48]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[49]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[4]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[50]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[51]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[52]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[53]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[54]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[55]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[56]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[57]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[58]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[59]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[5]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[60]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[61]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[62]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[63]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[64]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[65]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[66]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[67]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[68]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[69]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[6]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[70]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[71]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[72]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[73]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[74]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[75]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[76]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[77]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[78]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[79]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[7]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[80]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[81]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[82]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[83]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[84]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[85]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[86]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[87]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[88]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[89]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[8]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[90]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[91]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[92]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[93]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[94]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[95]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[96]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[96]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[97]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[97]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[98]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[98]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[99]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[99]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[9]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[0]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[1]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[2]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[3]}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {lane_valid[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tready}]
set_output_delay 750.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {pts_tready}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 4500.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 625.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_lane[1].u_lane.position_q[0][23]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 625.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ring.u_step_cdc.hold_q[0]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[10]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[11]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[12]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[13]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[14]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[15]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[1]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[2]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[3]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[4]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[5]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[6]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[7]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[8]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ring.u_step_cdc.dst_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[9]$_DFFE_PP_/D}]] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ring.u_count_cdc.hold_q[0]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[10]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[11]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[12]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[13]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[14]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[15]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[16]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[17]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[18]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[19]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[1]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[20]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[21]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[22]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[23]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[24]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[25]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[26]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[27]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[28]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[29]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[2]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[30]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[31]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[32]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[33]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[34]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[35]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[36]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[37]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[38]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[39]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[3]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[40]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[41]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[42]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[43]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[44]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[45]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[46]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[47]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[4]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[5]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[6]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[7]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[8]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ring.u_count_cdc.dst_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[32]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[33]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[34]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[35]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[36]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[37]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[38]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[39]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[40]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[41]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[43]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[44]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[45]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[46]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[47]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[9]$_DFFE_PP_/D}]] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.u_count_cdc.u_req_sync.stage_q[0]$_DFF_P_/D}]\
           [get_pins {u_ring.u_step_cdc.u_ack_sync.stage_q[0]$_DFF_P_/D}]] 1250.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_ring.u_count_cdc.u_ack_sync.stage_q[0]$_DFF_P_/D}]\
           [get_pins {u_ring.u_step_cdc.u_req_sync.stage_q[0]$_DFF_P_/D}]] 1250.0000
set_false_path -hold\
    -from [list [get_cells {u_ring.u_step_cdc.hold_q[0]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[10]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[11]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[12]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[13]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[14]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[15]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[1]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[2]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[3]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[4]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[5]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[6]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[7]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[8]$_DFFE_PP_}]\
           [get_cells {u_ring.u_step_cdc.hold_q[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ring.u_step_cdc.dst_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_step_cdc.dst_data[9]$_DFFE_PP_/D}]]
set_false_path -hold\
    -from [list [get_cells {u_ring.u_count_cdc.hold_q[0]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[10]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[11]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[12]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[13]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[14]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[15]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[16]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[17]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[18]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[19]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[1]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[20]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[21]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[22]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[23]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[24]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[25]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[26]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[27]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[28]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[29]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[2]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[30]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[31]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[32]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[33]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[34]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[35]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[36]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[37]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[38]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[39]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[3]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[40]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[41]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[42]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[43]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[44]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[45]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[46]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[47]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[4]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[5]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[6]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[7]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[8]$_DFFE_PP_}]\
           [get_cells {u_ring.u_count_cdc.hold_q[9]$_DFFE_PP_}]]\
    -to [list [get_pins {u_ring.u_count_cdc.dst_data[0]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[10]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[11]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[12]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[13]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[14]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[15]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[16]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[17]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[18]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[19]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[1]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[20]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[21]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[22]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[23]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[24]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[25]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[26]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[27]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[28]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[29]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[2]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[30]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[31]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[32]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[33]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[34]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[35]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[36]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[37]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[38]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[39]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[3]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[40]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[41]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[43]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[44]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[45]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[46]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[47]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[4]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[5]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[6]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[7]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[8]$_DFFE_PP_/D}]\
           [get_pins {u_ring.u_count_cdc.dst_data[9]$_DFFE_PP_/D}]]
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.u_count_cdc.u_req_sync.stage_q[0]$_DFF_P_/D}]\
           [get_pins {u_ring.u_step_cdc.u_ack_sync.stage_q[0]$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_ring.u_count_cdc.u_ack_sync.stage_q[0]$_DFF_P_/D}]\
           [get_pins {u_ring.u_step_cdc.u_req_sync.stage_q[0]$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {pts_tready}]
set_load -pin_load 4.0000 [get_ports {ring_out_valid}]
set_load -pin_load 4.0000 [get_ports {lane_bank[7]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[6]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[5]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[4]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[3]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[2]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[1]}]
set_load -pin_load 4.0000 [get_ports {lane_bank[0]}]
set_load -pin_load 4.0000 [get_ports {lane_data[179]}]
set_load -pin_load 4.0000 [get_ports {lane_data[178]}]
set_load -pin_load 4.0000 [get_ports {lane_data[177]}]
set_load -pin_load 4.0000 [get_ports {lane_data[176]}]
set_load -pin_load 4.0000 [get_ports {lane_data[175]}]
set_load -pin_load 4.0000 [get_ports {lane_data[174]}]
set_load -pin_load 4.0000 [get_ports {lane_data[173]}]
set_load -pin_load 4.0000 [get_ports {lane_data[172]}]
set_load -pin_load 4.0000 [get_ports {lane_data[171]}]
set_load -pin_load 4.0000 [get_ports {lane_data[170]}]
set_load -pin_load 4.0000 [get_ports {lane_data[169]}]
set_load -pin_load 4.0000 [get_ports {lane_data[168]}]
set_load -pin_load 4.0000 [get_ports {lane_data[167]}]
set_load -pin_load 4.0000 [get_ports {lane_data[166]}]
set_load -pin_load 4.0000 [get_ports {lane_data[165]}]
set_load -pin_load 4.0000 [get_ports {lane_data[164]}]
set_load -pin_load 4.0000 [get_ports {lane_data[163]}]
set_load -pin_load 4.0000 [get_ports {lane_data[162]}]
set_load -pin_load 4.0000 [get_ports {lane_data[161]}]
set_load -pin_load 4.0000 [get_ports {lane_data[160]}]
set_load -pin_load 4.0000 [get_ports {lane_data[159]}]
set_load -pin_load 4.0000 [get_ports {lane_data[158]}]
set_load -pin_load 4.0000 [get_ports {lane_data[157]}]
set_load -pin_load 4.0000 [get_ports {lane_data[156]}]
set_load -pin_load 4.0000 [get_ports {lane_data[155]}]
set_load -pin_load 4.0000 [get_ports {lane_data[154]}]
set_load -pin_load 4.0000 [get_ports {lane_data[153]}]
set_load -pin_load 4.0000 [get_ports {lane_data[152]}]
set_load -pin_load 4.0000 [get_ports {lane_data[151]}]
set_load -pin_load 4.0000 [get_ports {lane_data[150]}]
set_load -pin_load 4.0000 [get_ports {lane_data[149]}]
set_load -pin_load 4.0000 [get_ports {lane_data[148]}]
set_load -pin_load 4.0000 [get_ports {lane_data[147]}]
set_load -pin_load 4.0000 [get_ports {lane_data[146]}]
set_load -pin_load 4.0000 [get_ports {lane_data[145]}]
set_load -pin_load 4.0000 [get_ports {lane_data[144]}]
set_load -pin_load 4.0000 [get_ports {lane_data[143]}]
set_load -pin_load 4.0000 [get_ports {lane_data[142]}]
set_load -pin_load 4.0000 [get_ports {lane_data[141]}]
set_load -pin_load 4.0000 [get_ports {lane_data[140]}]
set_load -pin_load 4.0000 [get_ports {lane_data[139]}]
set_load -pin_load 4.0000 [get_ports {lane_data[138]}]
set_load -pin_load 4.0000 [get_ports {lane_data[137]}]
set_load -pin_load 4.0000 [get_ports {lane_data[136]}]
set_load -pin_load 4.0000 [get_ports {lane_data[135]}]
set_load -pin_load 4.0000 [get_ports {lane_data[134]}]
set_load -pin_load 4.0000 [get_ports {lane_data[133]}]
set_load -pin_load 4.0000 [get_ports {lane_data[132]}]
set_load -pin_load 4.0000 [get_ports {lane_data[131]}]
set_load -pin_load 4.0000 [get_ports {lane_data[130]}]
set_load -pin_load 4.0000 [get_ports {lane_data[129]}]
set_load -pin_load 4.0000 [get_ports {lane_data[128]}]
set_load -pin_load 4.0000 [get_ports {lane_data[127]}]
set_load -pin_load 4.0000 [get_ports {lane_data[126]}]
set_load -pin_load 4.0000 [get_ports {lane_data[125]}]
set_load -pin_load 4.0000 [get_ports {lane_data[124]}]
set_load -pin_load 4.0000 [get_ports {lane_data[123]}]
set_load -pin_load 4.0000 [get_ports {lane_data[122]}]
set_load -pin_load 4.0000 [get_ports {lane_data[121]}]
set_load -pin_load 4.0000 [get_ports {lane_data[120]}]
set_load -pin_load 4.0000 [get_ports {lane_data[119]}]
set_load -pin_load 4.0000 [get_ports {lane_data[118]}]
set_load -pin_load 4.0000 [get_ports {lane_data[117]}]
set_load -pin_load 4.0000 [get_ports {lane_data[116]}]
set_load -pin_load 4.0000 [get_ports {lane_data[115]}]
set_load -pin_load 4.0000 [get_ports {lane_data[114]}]
set_load -pin_load 4.0000 [get_ports {lane_data[113]}]
set_load -pin_load 4.0000 [get_ports {lane_data[112]}]
set_load -pin_load 4.0000 [get_ports {lane_data[111]}]
set_load -pin_load 4.0000 [get_ports {lane_data[110]}]
set_load -pin_load 4.0000 [get_ports {lane_data[109]}]
set_load -pin_load 4.0000 [get_ports {lane_data[108]}]
set_load -pin_load 4.0000 [get_ports {lane_data[107]}]
set_load -pin_load 4.0000 [get_ports {lane_data[106]}]
set_load -pin_load 4.0000 [get_ports {lane_data[105]}]
set_load -pin_load 4.0000 [get_ports {lane_data[104]}]
set_load -pin_load 4.0000 [get_ports {lane_data[103]}]
set_load -pin_load 4.0000 [get_ports {lane_data[102]}]
set_load -pin_load 4.0000 [get_ports {lane_data[101]}]
set_load -pin_load 4.0000 [get_ports {lane_data[100]}]
set_load -pin_load 4.0000 [get_ports {lane_data[99]}]
set_load -pin_load 4.0000 [get_ports {lane_data[98]}]
set_load -pin_load 4.0000 [get_ports {lane_data[97]}]
set_load -pin_load 4.0000 [get_ports {lane_data[96]}]
set_load -pin_load 4.0000 [get_ports {lane_data[95]}]
set_load -pin_load 4.0000 [get_ports {lane_data[94]}]
set_load -pin_load 4.0000 [get_ports {lane_data[93]}]
set_load -pin_load 4.0000 [get_ports {lane_data[92]}]
set_load -pin_load 4.0000 [get_ports {lane_data[91]}]
set_load -pin_load 4.0000 [get_ports {lane_data[90]}]
set_load -pin_load 4.0000 [get_ports {lane_data[89]}]
set_load -pin_load 4.0000 [get_ports {lane_data[88]}]
set_load -pin_load 4.0000 [get_ports {lane_data[87]}]
set_load -pin_load 4.0000 [get_ports {lane_data[86]}]
set_load -pin_load 4.0000 [get_ports {lane_data[85]}]
set_load -pin_load 4.0000 [get_ports {lane_data[84]}]
set_load -pin_load 4.0000 [get_ports {lane_data[83]}]
set_load -pin_load 4.0000 [get_ports {lane_data[82]}]
set_load -pin_load 4.0000 [get_ports {lane_data[81]}]
set_load -pin_load 4.0000 [get_ports {lane_data[80]}]
set_load -pin_load 4.0000 [get_ports {lane_data[79]}]
set_load -pin_load 4.0000 [get_ports {lane_data[78]}]
set_load -pin_load 4.0000 [get_ports {lane_data[77]}]
set_load -pin_load 4.0000 [get_ports {lane_data[76]}]
set_load -pin_load 4.0000 [get_ports {lane_data[75]}]
set_load -pin_load 4.0000 [get_ports {lane_data[74]}]
set_load -pin_load 4.0000 [get_ports {lane_data[73]}]
set_load -pin_load 4.0000 [get_ports {lane_data[72]}]
set_load -pin_load 4.0000 [get_ports {lane_data[71]}]
set_load -pin_load 4.0000 [get_ports {lane_data[70]}]
set_load -pin_load 4.0000 [get_ports {lane_data[69]}]
set_load -pin_load 4.0000 [get_ports {lane_data[68]}]
set_load -pin_load 4.0000 [get_ports {lane_data[67]}]
set_load -pin_load 4.0000 [get_ports {lane_data[66]}]
set_load -pin_load 4.0000 [get_ports {lane_data[65]}]
set_load -pin_load 4.0000 [get_ports {lane_data[64]}]
set_load -pin_load 4.0000 [get_ports {lane_data[63]}]
set_load -pin_load 4.0000 [get_ports {lane_data[62]}]
set_load -pin_load 4.0000 [get_ports {lane_data[61]}]
set_load -pin_load 4.0000 [get_ports {lane_data[60]}]
set_load -pin_load 4.0000 [get_ports {lane_data[59]}]
set_load -pin_load 4.0000 [get_ports {lane_data[58]}]
set_load -pin_load 4.0000 [get_ports {lane_data[57]}]
set_load -pin_load 4.0000 [get_ports {lane_data[56]}]
set_load -pin_load 4.0000 [get_ports {lane_data[55]}]
set_load -pin_load 4.0000 [get_ports {lane_data[54]}]
set_load -pin_load 4.0000 [get_ports {lane_data[53]}]
set_load -pin_load 4.0000 [get_ports {lane_data[52]}]
set_load -pin_load 4.0000 [get_ports {lane_data[51]}]
set_load -pin_load 4.0000 [get_ports {lane_data[50]}]
set_load -pin_load 4.0000 [get_ports {lane_data[49]}]
set_load -pin_load 4.0000 [get_ports {lane_data[48]}]
set_load -pin_load 4.0000 [get_ports {lane_data[47]}]
set_load -pin_load 4.0000 [get_ports {lane_data[46]}]
set_load -pin_load 4.0000 [get_ports {lane_data[45]}]
set_load -pin_load 4.0000 [get_ports {lane_data[44]}]
set_load -pin_load 4.0000 [get_ports {lane_data[43]}]
set_load -pin_load 4.0000 [get_ports {lane_data[42]}]
set_load -pin_load 4.0000 [get_ports {lane_data[41]}]
set_load -pin_load 4.0000 [get_ports {lane_data[40]}]
set_load -pin_load 4.0000 [get_ports {lane_data[39]}]
set_load -pin_load 4.0000 [get_ports {lane_data[38]}]
set_load -pin_load 4.0000 [get_ports {lane_data[37]}]
set_load -pin_load 4.0000 [get_ports {lane_data[36]}]
set_load -pin_load 4.0000 [get_ports {lane_data[35]}]
set_load -pin_load 4.0000 [get_ports {lane_data[34]}]
set_load -pin_load 4.0000 [get_ports {lane_data[33]}]
set_load -pin_load 4.0000 [get_ports {lane_data[32]}]
set_load -pin_load 4.0000 [get_ports {lane_data[31]}]
set_load -pin_load 4.0000 [get_ports {lane_data[30]}]
set_load -pin_load 4.0000 [get_ports {lane_data[29]}]
set_load -pin_load 4.0000 [get_ports {lane_data[28]}]
set_load -pin_load 4.0000 [get_ports {lane_data[27]}]
set_load -pin_load 4.0000 [get_ports {lane_data[26]}]
set_load -pin_load 4.0000 [get_ports {lane_data[25]}]
set_load -pin_load 4.0000 [get_ports {lane_data[24]}]
set_load -pin_load 4.0000 [get_ports {lane_data[23]}]
set_load -pin_load 4.0000 [get_ports {lane_data[22]}]
set_load -pin_load 4.0000 [get_ports {lane_data[21]}]
set_load -pin_load 4.0000 [get_ports {lane_data[20]}]
set_load -pin_load 4.0000 [get_ports {lane_data[19]}]
set_load -pin_load 4.0000 [get_ports {lane_data[18]}]
set_load -pin_load 4.0000 [get_ports {lane_data[17]}]
set_load -pin_load 4.0000 [get_ports {lane_data[16]}]
set_load -pin_load 4.0000 [get_ports {lane_data[15]}]
set_load -pin_load 4.0000 [get_ports {lane_data[14]}]
set_load -pin_load 4.0000 [get_ports {lane_data[13]}]
set_load -pin_load 4.0000 [get_ports {lane_data[12]}]
set_load -pin_load 4.0000 [get_ports {lane_data[11]}]
set_load -pin_load 4.0000 [get_ports {lane_data[10]}]
set_load -pin_load 4.0000 [get_ports {lane_data[9]}]
set_load -pin_load 4.0000 [get_ports {lane_data[8]}]
set_load -pin_load 4.0000 [get_ports {lane_data[7]}]
set_load -pin_load 4.0000 [get_ports {lane_data[6]}]
set_load -pin_load 4.0000 [get_ports {lane_data[5]}]
set_load -pin_load 4.0000 [get_ports {lane_data[4]}]
set_load -pin_load 4.0000 [get_ports {lane_data[3]}]
set_load -pin_load 4.0000 [get_ports {lane_data[2]}]
set_load -pin_load 4.0000 [get_ports {lane_data[1]}]
set_load -pin_load 4.0000 [get_ports {lane_data[0]}]
set_load -pin_load 4.0000 [get_ports {lane_valid[3]}]
set_load -pin_load 4.0000 [get_ports {lane_valid[2]}]
set_load -pin_load 4.0000 [get_ports {lane_valid[1]}]
set_load -pin_load 4.0000 [get_ports {lane_valid[0]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[7]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[6]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[5]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[4]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[3]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[2]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[1]}]
set_load -pin_load 4.0000 [get_ports {ring_out_data[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {flush_req}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tuser}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_credit[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pts_tdata[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
###############################################################################
# Design Rules
###############################################################################
