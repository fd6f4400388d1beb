# Top level, with RAY and the four BANKs as hardened blocks
kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["pts_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["blk_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_lane_updates_per_kcycle"
min = 600

# Outline: four BANKs in a column with channels of at most 12 um, RAY west of them, about twice
# as tall as wide (about 200 x 400 um)
[[goal]]
figure = "die_area_um2"
max = 80000
