# Clocks for the timing views of RAY and the BANK that the top is placed with (ps)
# The views carry arcs only, so no port delay, load or driving cell is set here: a driving cell
# would be counted into every arc. scan_en is left free, so the views hold the scan arcs too.

source constraints/common.sdc

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
