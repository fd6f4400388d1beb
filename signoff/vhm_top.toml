# vhm_top: crossbar, eviction merge and ring master, with RAY and four BANKs as hardened blocks
include = "signoff/vhm_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/vhm_top/synth.v"
odb = "build/flow/vhm_top/final.odb"
gds = "build/flow/vhm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vhm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vhm_top.shift.sdc"]

# Hardened partitions, with views from their own runs
[[macro]]
name = "vhm_ray"
lef = "build/flow/vhm_ray/views/vhm_ray.lef"
gds = "build/flow/vhm_ray/final.gds"
lib = { slow = "build/flow/vhm_ray/views/vhm_ray_slow.lib", typical = "build/flow/vhm_ray/views/vhm_ray_typical.lib", fast = "build/flow/vhm_ray/views/vhm_ray_fast.lib" }
report = "build/signoff/vhm_ray/report.json"

[[macro]]
name = "vhm_bank"
lef = "build/flow/vhm_bank/views/vhm_bank.lef"
gds = "build/flow/vhm_bank/final.gds"
lib = { slow = "build/flow/vhm_bank/views/vhm_bank_slow.lib", typical = "build/flow/vhm_bank/views/vhm_bank_typical.lib", fast = "build/flow/vhm_bank/views/vhm_bank_fast.lib" }
report = "build/signoff/vhm_bank/report.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the scan outputs are tied low in the RTL"

[power]
workload = "test=workload"
