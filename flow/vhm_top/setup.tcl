# vhm_top floorplan, grid and scan settings

# Outline
# The width is the west column (RAY), the spine, the bank column and the east channel, and the
# height is four BANKs and the three channels between them. A margin all round leaves room for the
# routing around the column and for the port buffers.
set spine_width 12.0
set east_channel_width 12.0
set bank_channel 10.0
set west_gap 4.0
set end_margin 10.0
set core_margin 1.08

# Placement checks
# RAY and the four BANKs take 60% of the core, and the crossbar, the merge and the ring node about
# 5% more at placement.
set target_utilization 0.64
set utilization_tolerance 0.04

# Layers
set top_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Blocks
# A BANK stays in R0 or MX, so that its inputs face the spine. The north pair is mirrored and the
# south pair upright, which brings all four input groups (at the BANK's north end in R0) towards
# the crossbar at mid-height. A half-density strip beside each block's west edge keeps room for
# hold buffers on its inputs.
set macro_halo 1.0
set hold_room_width 3.0
set hold_room_density 50
set macro_orientations {R0 MX}
set bank_orientations {MX MX R0 R0}
set macro_gap 0.54
set hold_room_tolerance 10
set macro_pin_sides {vhm_ray west vhm_bank west}

# Ports
# Points, ring input, clocks, resets and scan inputs on the west; blocks, ring and scan outputs on
# the east.
set east_pins {blk_* ring_out_* scan_out*}
set west_pins {*}

# Grid
# M1 and M2 rails in the channels, M5 and M6 straps outside the blocks, and M7 straps over the
# whole die. M6 crosses RAY, whose supply pins are on M5, and M7 crosses the BANKs, whose supply
# pins are on M6. The M7 straps are the top's supply pins.
set grid_rail_layers {M1 M2}
set grid_strap_layers {M5 M6 M7}
set grid_pin_layer M7
set grid_strap_pitch 5.4
set grid_top_strap_pitch 10.8

# Scan
# The top's own chains: 0 to 2 on clk and 3 on ring_clk.
set scan_chain_clocks {clk clk clk ring_clk}
