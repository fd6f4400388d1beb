# A clock on the bad case database for the clock check (ps)
create_clock -name clk -period 1250 [get_ports clk]
