# Bad input of the flat timing check: a port delay that counts from a block's register (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay -clock clk -reference_pin [get_pins u_block/r1/CLK] -max 200 [get_ports d]
set_input_delay -clock clk -reference_pin [get_pins u_block/r1/CLK] -min 0 [get_ports d]
set_output_delay -clock clk -reference_pin [get_pins r0/CLK] -max 200 [get_ports q]
set_output_delay -clock clk -reference_pin [get_pins r0/CLK] -min 0 [get_ports q]
