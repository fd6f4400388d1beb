# Bad input of the flat timing check: a 20 ps clock (ps), which no register path meets
create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
