# vhm_bank floorplan, grid and scan settings

# Outline
# The core is square and sized so that cells, taps and macros fill 46% of it at placement. Cell area
# grows by about 8% from the scan netlist through port buffering and design repair.
set target_utilization 0.46
set utilization_tolerance 0.04
set aspect_ratio 1.0
set area_growth 1.08
set core_margin 1.08

# Layers
set top_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros
# Rows stop 1 um short of every macro, which leaves pin access on M4. A strip of 4 um at half
# density along each pin edge keeps room for the hold buffers that each input will need.
set macro_halo 1.0
set hold_room_width 4.0
set hold_room_density 50
set macro_orientations {R0 MX MY R180}
set macro_gap 0.54

# Ports
# Updates, credits and the ring arrive from the crossbar and the ring on the west, and packets
# leave on the east towards the eviction merge.
set east_pins {evict_tdata* evict_tlast evict_tvalid}
set west_pins {*}

# Grid
set grid_rail_layers {M1 M2}
set grid_strap_layers {M5 M6}
set grid_pin_layer M6
set grid_strap_pitch 5.4

# Scan
# Chains 0 to 2 are on clk and chain 3 on ring_clk.
set scan_chain_clocks {clk clk clk ring_clk}
