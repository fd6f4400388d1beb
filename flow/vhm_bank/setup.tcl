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
set hold_room_tolerance 10

# Macro pins and edges
# The kit's macros have their pins on the west edge in R0. The bucket ways face the compare logic
# to their east, the LRU RAM faces the LRU engine to its west, and each pool pair faces the update
# channel between the pairs. The bucket ways stand on the west edge and the LRU RAM on the north.
set macro_pin_sides {
  fakeregfile_32x46 east
  fakeram7_64x28 west
  fakeregfile_128x64 channel
}
set macro_core_edges {
  fakeregfile_32x46 west
  fakeram7_64x28 north
}

# Ports
# Updates, clocks, resets, the ring input and scan inputs arrive on the west. The eviction port
# with its credit, flush_done, the ring output and scan outputs leave on the east, towards the
# eviction merge and the next BANK on the ring.
set east_pins {evict_* flush_done ring_out_* scan_out*}
set west_pins {*}

# Grid
set grid_rail_layers {M1 M2}
set grid_strap_layers {M5 M6}
set grid_pin_layer M6
set grid_strap_pitch 5.4
# A bucket way draws 0.4 mW near its middle, and with only the core's straps over it its drop
# reached 2.2% against the 1.5% share of the BANK
set grid_macro_strap_pitch 1.08

# Scan
# Chains 0 to 2 are on clk and chain 3 on ring_clk.
set scan_chain_clocks {clk clk clk ring_clk}
