# vhm_ray floorplan, grid and scan settings

# Outline
# The core keeps the plan's 2.8 to 1 shape and is sized so that cells, taps and the point buffer
# fill 54% of it at placement. Port buffers and repair add about 8% to the cell area of the scan
# netlist.
set target_utilization 0.54
set utilization_tolerance 0.04
set aspect_ratio 2.8
set area_growth 1.08
set core_margin 1.08

# Layers
set top_routing_layer M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Point buffer
# Rows stop 1 um short of the RAM, which leaves pin access on M4, and a 4 um strip at half
# density beside its pins keeps room for hold buffers on its inputs.
set macro_halo 1.0
set hold_room_width 4.0
set hold_room_density 50
set macro_orientations {R0 MX MY R180}
set macro_gap 0.54
set hold_room_tolerance 10

# Macro pins and edges
# The point buffer stands in the south-west corner with its pins facing the ingress logic east
# of it.
set macro_pin_sides {fakeram_256x64 east}
set macro_core_edges {fakeram_256x64 west}

# Ports
# Points, clocks, resets, ring and scan inputs come in on the west edge, above the point buffer.
# Lanes, credits, the flush request and the ring and scan outputs face the crossbar on the east.
set east_pins {lane_* flush_req ring_out_* scan_out*}
set west_pins {*}

# Grid
# M1 and M2 rails with M5 straps, which cross the point buffer's M4 supply bars and are the
# level's supply pins. M4 carries only the north and south sides of the core ring, since an M4
# strap over the rows would cut the via stacks of the rails beside it.
set grid_rail_layers {M1 M2}
set grid_strap_layers {M5}
set grid_ring_layers {M4 M5}
set grid_pin_layer M5
set grid_strap_pitch 5.4

# Scan
# Chains 0 to 2 are on clk and chain 3 on ring_clk.
set scan_chain_clocks {clk clk clk ring_clk}
