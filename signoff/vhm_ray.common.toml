# Modes, macros, port budgets and crossings of the RAY, shared by both revisions

[[mode]]
name = "func"
sdc = ["constraints/vhm_ray.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vhm_ray.shift.sdc"]

# Point buffer: the kit's abstract with the project's model
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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

# Only lane 0 carries sample 0, the hit, so the sign bit of every other lane is always 0. The bit
# stays in each lane's port so that every lane carries the same update word.
[[allow]]
what = "constant_output"
names = ["lane_data[87]", "lane_data[132]", "lane_data[177]"]
reason = "the sign bits of lanes 1 to 3, which only lane 0's hit sample can set"

# A point beat carries x, y and z in bits 59:0, and the top four bits are not read.
[[allow]]
what = "unread_input"
names = ["pts_tdata[60]", "pts_tdata[61]", "pts_tdata[62]", "pts_tdata[63]"]
reason = "only bits 59:0 of a point beat carry x, y and z"

# Crossings
# Each bundle is a four-phase transfer: the request and acknowledge levels each pass a two-flop
# synchronizer, and the data register loads on the synchronized request while the source holds it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_step_cdc.req_q", "u_ring.u_step_cdc.ack_q", "u_ring.u_count_cdc.req_q", "u_ring.u_count_cdc.ack_q"]
reason = "request and acknowledge levels of the configuration and counter bundles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_step_cdc.hold_q"]
to = ["u_ring.u_step_cdc.dst_data"]
reason = "configuration bundle (STEP, and RANGE_MAX in revision 2), held from the request's rise until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_count_cdc.hold_q"]
to = ["u_ring.u_count_cdc.dst_data"]
reason = "counter shadow bundle, held from the request's rise until the acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the scan outputs are tied low in the RTL"

# The BANKs' memories, for the top-level bench around this block
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]
