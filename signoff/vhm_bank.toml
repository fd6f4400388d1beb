# vhm_bank: the BANK partition, hardened once and placed four times in the top
include = ["signoff/vhm_bank.limits.toml", "signoff/vhm_bank.common.toml"]
design = "designs/vhm_bank.json"

[files]
synth = "build/flow/vhm_bank/synth.v"
odb = "build/flow/vhm_bank/final.odb"
gds = "build/flow/vhm_bank/final.gds"

# Committed views of the block (views/, made by make handoff-commit-views) against the flow's
[[rebuilt]]
committed = "views/vhm_bank/*.lef"
built = "build/flow/vhm_bank/views/*.lef"

[[rebuilt]]
committed = "views/vhm_bank/*.lib"
built = "build/flow/vhm_bank/views/*.lib"

[[rebuilt]]
committed = "views/vhm_bank/vhm_bank.func.sdc"
built = "build/flow/vhm_bank/views/vhm_bank.sdc"
