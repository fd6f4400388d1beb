# vhm_top, scan shift mode
set sdc_mode shift
source constraints/vhm_top.sdc
