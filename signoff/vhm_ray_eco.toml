# vhm_ray_eco: revision 2 of the RAY, applied by ECO to the routed base database
include = ["signoff/vhm_ray.limits.toml", "signoff/vhm_ray.common.toml"]
design = "designs/vhm_ray_eco.json"

[files]
synth = "build/flow/vhm_ray_eco/synth.v"
odb = "build/flow/vhm_ray_eco/final.odb"
gds = "build/flow/vhm_ray_eco/final.gds"

# Committed revision 2 views of the block (views/rev2/, made by make handoff-commit-views-eco)
# against the ECO's
[[rebuilt]]
committed = "views/rev2/vhm_ray/*.lef"
built = "build/flow/vhm_ray_eco/views/*.lef"

[[rebuilt]]
committed = "views/rev2/vhm_ray/*.lib"
built = "build/flow/vhm_ray_eco/views/*.lib"

[[rebuilt]]
committed = "views/rev2/vhm_ray/vhm_ray.func.sdc"
built = "build/flow/vhm_ray_eco/views/vhm_ray.sdc"

# The ECO keeps the base's clock tree, outline and pins; its new flops join existing leaves
[frozen]
start = "build/flow/vhm_ray/final.odb"
keep = ["clock_tree", "pins", "outline"]
reason = "revision 2 is an ECO on the signed-off base database; the registers that it adds join existing clock leaves, and those that it removes leave theirs"
# Written by eco/frozen_except.py from the patch's change list; 115 registers added and 15 removed
except = [
  "_83182_",
  "_83183_",
  "_83184_",
  "_83185_",
  "_84822_",
  "_84823_",
  "_84824_",
  "_84825_",
  "g_lane[0].u_lane.count_q[0][10]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][11]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][3]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][4]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][5]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][6]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][7]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][8]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[0][9]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[1][0]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[1][1]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[1][2]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[2][0]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[2][1]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[2][2]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[3][0]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[3][1]$_SDFF_PN0_",
  "g_lane[0].u_lane.count_q[3][2]$_SDFF_PN0_",
  "g_lane[0].u_lane.marker_kind_q[0]$_DFFE_PP_",
  "g_lane[0].u_lane.marker_kind_q[1]$_DFFE_PP_",
  "g_lane[2].u_lane.marker_kind_q[0]$_DFFE_PP_",
  "g_lane[2].u_lane.marker_kind_q[1]$_DFFE_PP_",
  "points_dropped_q[0]$_SDFFE_PN0P_",
  "points_dropped_q[10]$_SDFFE_PN0P_",
  "points_dropped_q[11]$_SDFFE_PN0P_",
  "points_dropped_q[12]$_SDFFE_PN0P_",
  "points_dropped_q[13]$_SDFFE_PN0P_",
  "points_dropped_q[14]$_SDFFE_PN0P_",
  "points_dropped_q[15]$_SDFFE_PN0P_",
  "points_dropped_q[1]$_SDFFE_PN0P_",
  "points_dropped_q[2]$_SDFFE_PN0P_",
  "points_dropped_q[3]$_SDFFE_PN0P_",
  "points_dropped_q[4]$_SDFFE_PN0P_",
  "points_dropped_q[5]$_SDFFE_PN0P_",
  "points_dropped_q[6]$_SDFFE_PN0P_",
  "points_dropped_q[7]$_SDFFE_PN0P_",
  "points_dropped_q[8]$_SDFFE_PN0P_",
  "points_dropped_q[9]$_SDFFE_PN0P_",
  "u_range.emit_mask[0]$_DFF_P_",
  "u_range.range_max_q[0]$_DFFE_PP_",
  "u_range.range_max_q[1]$_DFFE_PP_",
  "u_range.range_max_q[2]$_DFFE_PP_",
  "u_range.range_max_q[3]$_DFFE_PP_",
  "u_range.range_max_q[4]$_DFFE_PP_",
  "u_range.range_max_q[5]$_DFFE_PP_",
  "u_range.range_max_q[6]$_DFFE_PP_",
  "u_range.range_max_q[7]$_DFFE_PP_",
  "u_ring.dropped_high_q[0]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[1]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[2]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[3]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[4]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[5]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[6]$_SDFFE_PN0P_",
  "u_ring.dropped_high_q[7]$_SDFFE_PN0P_",
  "u_ring.range_max_q[0]$_SDFFE_PN0P_",
  "u_ring.range_max_q[1]$_SDFFE_PN0P_",
  "u_ring.range_max_q[2]$_SDFFE_PN0P_",
  "u_ring.range_max_q[3]$_SDFFE_PN0P_",
  "u_ring.range_max_q[4]$_SDFFE_PN0P_",
  "u_ring.range_max_q[5]$_SDFFE_PN0P_",
  "u_ring.range_max_q[6]$_SDFFE_PN0P_",
  "u_ring.range_max_q[7]$_SDFFE_PN0P_",
  "u_ring.u_count_cdc.dst_data[32]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[33]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[34]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[35]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[36]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[37]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[38]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[39]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[40]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[41]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[42]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[43]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[44]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[45]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[46]$_DFFE_PP_",
  "u_ring.u_count_cdc.dst_data[47]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[32]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[33]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[34]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[35]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[36]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[37]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[38]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[39]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[40]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[41]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[42]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[43]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[44]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[45]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[46]$_DFFE_PP_",
  "u_ring.u_count_cdc.hold_q[47]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[10]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[11]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[12]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[13]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[14]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[15]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[8]$_DFFE_PP_",
  "u_ring.u_step_cdc.dst_data[9]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[10]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[11]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[12]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[13]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[14]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[15]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[8]$_DFFE_PP_",
  "u_ring.u_step_cdc.hold_q[9]$_DFFE_PP_",
  "u_rsqrt.emit_mask_out[0]$_DFF_P_",
  "u_rsqrt.mask_a_q[0]$_DFF_P_",
  "u_rsqrt.mask_b_q[0]$_DFF_P_",
  "u_rsqrt.mask_c_q[0]$_DFF_P_",
  "u_rsqrt.mask_d_q[0]$_DFF_P_",
  "u_rsqrt.mask_e_q[0]$_DFF_P_",
  "u_step.emit_mask_out[0]$_DFF_P_",
  "u_step.mask_a_q[0]$_DFF_P_",
  "u_step.mask_b_q[0]$_DFF_P_",
  "u_step.mask_c_q[0]$_DFF_P_",
  "u_step.mask_d_q[0]$_DFF_P_",
]

# The specification's limits of the ECO
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
