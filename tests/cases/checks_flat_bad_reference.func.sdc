# Bad input of the flat timing check: port delays at the mean clock arrival, as in the top's SDC (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set_input_delay {*}$clk_edge -max 200 [get_ports d]
set_input_delay {*}$clk_edge -min 0 [get_ports d]
set_output_delay {*}$clk_edge -max 200 [get_ports q]
set_output_delay {*}$clk_edge -min 0 [get_ports q]
