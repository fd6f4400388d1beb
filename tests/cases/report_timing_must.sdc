# The function constraints and a bound on registers that the BANK does not have
set sdc_mode func
source constraints/vhm_bank.sdc
set_max_delay 1000 -to [vhm_cells u_probe.s9_q*]
