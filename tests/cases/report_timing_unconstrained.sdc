# The function constraints with the eviction port's output delays taken off again
set sdc_mode func
source constraints/vhm_bank.sdc
unset_output_delay -clock clk [get_ports {evict_tdata* evict_tlast evict_tvalid}]
