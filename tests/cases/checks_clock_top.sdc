# Clocks of the bad case database for the clock figures (ps)
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_SL -pin Y [get_ports {clk ring_clk}]
