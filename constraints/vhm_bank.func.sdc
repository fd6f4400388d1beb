# vhm_bank, functional mode
set sdc_mode func
source constraints/vhm_bank.sdc
