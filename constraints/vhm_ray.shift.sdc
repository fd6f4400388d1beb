# vhm_ray, scan shift mode
set sdc_mode shift
source constraints/vhm_ray.sdc
