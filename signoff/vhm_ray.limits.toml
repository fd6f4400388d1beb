# RAY partition
kind = "block"
kit = "asap7"
cells = 44000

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 1.2 }

# Outline: the die that 54% utilization gives (cells, taps and the point buffer over the core,
# with the cell area of the first full pass, 7,368 um2), within one point of utilization
[[goal]]
figure = "die_area_um2"
max = 14480
