# Modes, macros, port budgets and crossings of the BANK, shared by both revisions

[[mode]]
name = "func"
sdc = ["constraints/vhm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vhm_bank.shift.sdc"]

# Register files and the LRU RAM: the kit's abstracts with the project's two-port and write-mask models
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Port budgets
# A partition port runs between a flop of the top and one of the partition, and the top takes
# 60% of the period (Grasse-VHM integration notes, section Port budgets). Ring ports take 4.5 ns and
# scan ports half the period. Every input is driven by a BUFx4 in the top's channel.
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Crossings
# Each bundle is a four-phase transfer: the request and acknowledge levels each pass a two-flop
# synchronizer, and the data register loads on the synchronized request while the source holds it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_cdc.req_q", "u_ring.u_config_cdc.ack_q", "u_ring.u_status_cdc.req_q", "u_ring.u_status_cdc.ack_q"]
reason = "request and acknowledge levels of the configuration and counter bundles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_cdc.hold_q"]
to = ["u_ring.u_config_cdc.dst_data"]
reason = "configuration bundle, held from the request's rise until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_cdc.hold_q"]
to = ["u_ring.u_status_cdc.dst_data"]
reason = "counter shadow bundle, held from the request's rise until the acknowledge"

[[crossing]]
scheme = "static"
from = ["bank_id"]
to = ["bank_id_ring_q"]
reason = "bank_id is a strap tied in the top, which never changes while ring_clk runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the scan outputs are tied low in the RTL"

# RAY's point buffer, for the top-level bench around this block
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
