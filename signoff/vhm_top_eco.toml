# vhm_top_eco: revision 2 of the top, applied by ECO to the routed base database
include = ["signoff/vhm_top.limits.toml", "signoff/vhm_top.common.toml"]
design = "designs/vhm_top_eco.json"
patience = 3

[files]
synth = "build/flow/vhm_top_eco/synth.v"
odb = "build/flow/vhm_top_eco/final.odb"
gds = "build/flow/vhm_top_eco/final.gds"

# Hardened partitions, with views from their own runs
[[macro]]
name = "vhm_ray"
lef = "build/flow/vhm_ray_eco/views/vhm_ray.lef"
gds = "build/flow/vhm_ray_eco/final.gds"
lib = { slow = "build/flow/vhm_ray_eco/views/vhm_ray_slow.lib", typical = "build/flow/vhm_ray_eco/views/vhm_ray_typical.lib", fast = "build/flow/vhm_ray_eco/views/vhm_ray_fast.lib" }
report = "build/signoff/vhm_ray_eco/report.json"

[[macro]]
name = "vhm_bank"
lef = "build/flow/vhm_bank_eco/views/vhm_bank.lef"
gds = "build/flow/vhm_bank_eco/final.gds"
lib = { slow = "build/flow/vhm_bank_eco/views/vhm_bank_slow.lib", typical = "build/flow/vhm_bank_eco/views/vhm_bank_typical.lib", fast = "build/flow/vhm_bank_eco/views/vhm_bank_fast.lib" }
report = "build/signoff/vhm_bank_eco/report.json"

[power]
workload = "test=workload,revision=2"

# The ECO keeps the base's clock tree, outline and pins; its new flops join existing leaves
[frozen]
start = "build/flow/vhm_top/final.odb"
keep = ["clock_tree", "pins", "outline"]
reason = "revision 2 is an ECO on the signed-off base database"

# The specification's limits of the ECO
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
