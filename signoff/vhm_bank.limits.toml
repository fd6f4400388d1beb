# BANK partition, four copies
kind = "block"
kit = "asap7"
cells = 40000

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
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.6, fakeregfile_32x46 = 0.4, fakeram7_64x28 = 0.4 }

# Outline: the die that 46% utilization gives (cells, taps and macros over the core, with the
# cell area of the first full pass, 3,487 um2), within one point of utilization
[[goal]]
figure = "die_area_um2"
max = 8130
