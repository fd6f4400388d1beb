# vhm_ray, as placed and repaired: function and shift together, scan_en free
set sdc_mode flow
source constraints/vhm_ray.sdc
