# vhm_ray, functional mode
set sdc_mode func
source constraints/vhm_ray.sdc
