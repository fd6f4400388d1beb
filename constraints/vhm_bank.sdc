# vhm_bank constraints (ps, fF)

source constraints/common.sdc
source constraints/clocks.sdc
source constraints/partition.sdc

# Update port and credits
vhm_input $clk_edge $clk_budget [vhm_ports {bank_id* upd_valid upd_data* evict_credit}]
vhm_output $clk_edge $clk_budget [vhm_ports {upd_credit flush_done}]

# Eviction port
vhm_output $clk_edge $clk_budget [vhm_ports {evict_tdata* evict_tlast evict_tvalid}]

source constraints/crossings.sdc

# Macros with a typical view only
# The register files and the LRU RAM are characterized at one corner, so their delays carry a
# further 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]
