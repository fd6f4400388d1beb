# vhm_top, functional mode
set sdc_mode func
source constraints/vhm_top.sdc
