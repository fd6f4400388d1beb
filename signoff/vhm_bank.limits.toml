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
