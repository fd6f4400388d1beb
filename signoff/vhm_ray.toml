# vhm_ray: the RAY partition
include = "signoff/vhm_ray.limits.toml"
design = "designs/vhm_ray.json"

[files]
synth = "build/flow/vhm_ray/synth.v"
odb = "build/flow/vhm_ray/final.odb"
gds = "build/flow/vhm_ray/final.gds"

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
