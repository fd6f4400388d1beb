# vhm_ray constraints (ps, fF)

source constraints/common.sdc
source constraints/clocks.sdc
source constraints/partition.sdc

# Points
# The points pins run straight from the top's west pins to RAY's west edge. The top's 500 ps
# outside budget and its port buffer and wire fit within the partition budget.
vhm_input $clk_edge $clk_budget [vhm_ports {pts_tdata* pts_tuser pts_tlast pts_tvalid}]
vhm_output $clk_edge $clk_budget [vhm_ports pts_tready]

# Lanes, credits and flush
vhm_output $clk_edge $clk_budget [vhm_ports {lane_valid* lane_bank* lane_data*}]
vhm_input $clk_edge $clk_budget [vhm_ports {lane_credit* flush_req}]

source constraints/crossings.sdc

# Point buffer
# The RAM is characterized at one corner only, so its delays carry a further 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
