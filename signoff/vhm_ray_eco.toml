# vhm_ray_eco: revision 2 of the RAY, applied by ECO to the routed base database
include = ["signoff/vhm_ray.limits.toml", "signoff/vhm_ray.common.toml"]
design = "designs/vhm_ray_eco.json"

[files]
synth = "build/flow/vhm_ray_eco/synth.v"
odb = "build/flow/vhm_ray_eco/final.odb"
gds = "build/flow/vhm_ray_eco/final.gds"

# The ECO keeps the base's clock tree, outline and pins; its new flops join existing leaves
[frozen]
start = "build/flow/vhm_ray/final.odb"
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
