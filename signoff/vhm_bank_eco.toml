# vhm_bank_eco: revision 2 of the BANK, applied by ECO to the routed base database
include = ["signoff/vhm_bank.limits.toml", "signoff/vhm_bank.common.toml"]
design = "designs/vhm_bank_eco.json"

[files]
synth = "build/flow/vhm_bank_eco/synth.v"
odb = "build/flow/vhm_bank_eco/final.odb"
gds = "build/flow/vhm_bank_eco/final.gds"

# Committed revision 2 views of the block (views/rev2/, made by make handoff-commit-views-eco)
# against the ECO's
[[rebuilt]]
committed = "views/rev2/vhm_bank/*.lef"
built = "build/flow/vhm_bank_eco/views/*.lef"

[[rebuilt]]
committed = "views/rev2/vhm_bank/*.lib"
built = "build/flow/vhm_bank_eco/views/*.lib"

[[rebuilt]]
committed = "views/rev2/vhm_bank/vhm_bank.func.sdc"
built = "build/flow/vhm_bank_eco/views/vhm_bank.sdc"

# The ECO keeps the base's clock tree, outline and pins; its new flops join existing leaves
[frozen]
start = "build/flow/vhm_bank/final.odb"
keep = ["clock_tree", "pins", "outline"]
reason = "revision 2 is an ECO on the signed-off base database; the registers that it adds join existing clock leaves, and those that it removes leave theirs"
# Written by eco/frozen_except.py from the patch's change list; 40 registers added and 11 removed
except = [
  "_18703_",
  "_18704_",
  "u_probe.s2_q[63]$_SDFFCE_PN0P_",
  "u_probe.s2_q[64]$_SDFFCE_PN0P_",
  "u_probe.s2_q[65]$_SDFFCE_PN0P_",
  "u_probe.s2_q[66]$_SDFFCE_PN0P_",
  "u_probe.s2_q[67]$_SDFFCE_PN0P_",
  "u_probe.s2_q[68]$_SDFFCE_PN0P_",
  "u_probe.s2_q[69]$_SDFFCE_PN0P_",
  "u_probe.s2_q[70]$_SDFFCE_PN0P_",
  "u_probe.s2_q[71]$_SDFFCE_PN0P_",
  "u_probe.s2_q[72]$_SDFFCE_PN0P_",
  "u_probe.s2_q[73]$_SDFFCE_PN0P_",
  "u_probe.s3_oldest_age_q[0]$_DFFE_PN_",
  "u_probe.s3_oldest_age_q[1]$_DFFE_PN_",
  "u_probe.s3_oldest_age_q[2]$_DFFE_PN_",
  "u_probe.s3_oldest_way_q[0]$_DFFE_PN_",
  "u_probe.s3_oldest_way_q[1]$_DFFE_PN_",
  "u_probe.s3_q[63]$_DFFE_PN_",
  "u_probe.s3_q[64]$_DFFE_PN_",
  "u_probe.s3_q[65]$_DFFE_PN_",
  "u_probe.s3_q[66]$_DFFE_PN_",
  "u_probe.s3_q[67]$_DFFE_PN_",
  "u_probe.s3_q[68]$_DFFE_PN_",
  "u_probe.s3_q[69]$_DFFE_PN_",
  "u_probe.s3_q[70]$_DFFE_PN_",
  "u_probe.s3_q[71]$_DFFE_PN_",
  "u_probe.s3_q[72]$_DFFE_PN_",
  "u_probe.s3_q[73]$_DFFE_PN_",
  "u_sequencer.header_stamp[0]$_DFFE_PP_",
  "u_sequencer.header_stamp[1]$_DFFE_PP_",
  "u_sequencer.header_stamp[2]$_DFFE_PP_",
  "u_sequencer.header_stamp[3]$_DFFE_PP_",
  "u_sequencer.header_stamp[4]$_DFFE_PP_",
  "u_sequencer.header_stamp[5]$_DFFE_PP_",
  "u_sequencer.header_stamp[6]$_DFFE_PP_",
  "u_sequencer.header_stamp[7]$_DFFE_PP_",
  "u_sequencer.header_stamp[8]$_DFFE_PP_",
  "u_sequencer.op_window_q$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[0]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[1]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[2]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[3]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[4]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[5]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[6]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[7]$_DFFE_PP_",
  "u_sequencer.victim_stamp_q[8]$_DFFE_PP_",
  "u_sequencer.victim_touched_q$_DFFE_PP_",
  "u_sequencer.way_q[1]$_DFF_P_",
  "u_sequencer.way_q[2]$_DFF_P_",
]

# The specification's limits of the ECO
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
