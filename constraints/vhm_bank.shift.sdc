# vhm_bank, scan shift mode
set sdc_mode shift
source constraints/vhm_bank.sdc
