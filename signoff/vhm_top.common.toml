# Modes, macros, port budgets and crossings of the top, shared by both revisions

[[mode]]
name = "func"
sdc = ["constraints/vhm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vhm_top.shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Port budgets beyond the specification's functional ones
# In shift the functional ports keep their budgets as fractions of the 10 ns period, and in
# function the scan ports take half the period. Every input is driven by a BUFx4 of the SoC and
# every output loads about 15 um of wire and a buffer input.
[[timing.port]]
name = ["pts_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["blk_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Crossings
# Both resets are asynchronous pins, each synchronized once in its own domain. The flush
# command crosses as a request and acknowledge, and the shadow bundle as a four-phase transfer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage_q"]
modes = ["func"]
reason = "asynchronous clk-domain reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage_q"]
modes = ["func"]
reason = "asynchronous ring_clk-domain reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.u_flush.ack_q", "u_top_ring.u_flush.req_q", "u_top_ring.u_shadow.ack_q", "u_top_ring.u_shadow.req_q"]
reason = "request and acknowledge levels of the flush command and the status shadow bundle"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.u_shadow.hold_q"]
to = ["u_top_ring.u_shadow.dst_data"]
reason = "status shadow bundle, held from the request's rise until the acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the scan outputs are tied low in the RTL"
