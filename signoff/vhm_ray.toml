# vhm_ray: the RAY partition
include = ["signoff/vhm_ray.limits.toml", "signoff/vhm_ray.common.toml"]
design = "designs/vhm_ray.json"

[files]
synth = "build/flow/vhm_ray/synth.v"
odb = "build/flow/vhm_ray/final.odb"
gds = "build/flow/vhm_ray/final.gds"

# Committed views of the block (views/, made by make handoff-commit-views) against the flow's
[[rebuilt]]
committed = "views/vhm_ray/*.lef"
built = "build/flow/vhm_ray/views/*.lef"

[[rebuilt]]
committed = "views/vhm_ray/*.lib"
built = "build/flow/vhm_ray/views/*.lib"

[[rebuilt]]
committed = "views/vhm_ray/vhm_ray.func.sdc"
built = "build/flow/vhm_ray/views/vhm_ray.sdc"
