# vhm_top: crossbar, eviction merge and ring master, with RAY and four BANKs as hardened blocks
include = ["signoff/vhm_top.limits.toml", "signoff/vhm_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/vhm_top/synth.v"
odb = "build/flow/vhm_top/final.odb"
gds = "build/flow/vhm_top/final.gds"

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

[power]
workload = "test=workload"
