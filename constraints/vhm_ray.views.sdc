# vhm_ray, for its hand-off timing views (ps)
# A view holds arcs only. A driving cell would be counted into every arc, and the top applies its
# own derates, loads and port delays. scan_en stays free, so the views hold the scan arcs too.

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The clocks arrive at the slew that the top's clock figures allow at a block pin
set_input_transition 20 [get_ports {clk ring_clk}]
