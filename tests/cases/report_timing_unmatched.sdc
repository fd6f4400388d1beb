# The function constraints and a false path from a port that the BANK does not have
set sdc_mode func
source constraints/vhm_bank.sdc
set_false_path -from [get_ports upd_ready]
