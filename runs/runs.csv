run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
bank_floorplan_grid,floorplan (grid step killed),,,,,,,bank_floorplan_grid.rst
bank_detail_place,global placement (detailed placement failed),,,,,,,bank_detail_place.rst
bank_place_shift,detailed placement (shift unconstrained),-1540 (shift),-4349 (shift),11.1,,,1631,bank_place_shift.rst
bank_place,detailed placement,0,0,11.4,,,1635,bank_place.rst
ray_grid_width,floorplan (grid step stopped: M4 strap width),,,,,,,vhm_ray_place.rst
ray_grid_channels,floorplan (grid step stopped: M4 strap channels),,,,,,,vhm_ray_place.rst
ray_place_points575,detailed placement (points ports below the partition budget),-14.5,-79.3,12.7,,,6250,vhm_ray_place.rst
ray_place,detailed placement,-36.1,-274.8,12.7,,,6248,vhm_ray_place.rst
top_place_first,detailed placement (48 unconstrained endpoints),0,0,17.6,,,3511,vhm_top_place.rst
top_place_tied,detailed placement,0,0,17.8,,,3511,vhm_top_place.rst
top_place,detailed placement,0,0,15.9,,,3512,vhm_top_place.rst
bank_cts,clock tree (both corners),0,0,14.3,,,1777,bank_clock_tree.rst
bank_grt,global route,0,0,14.6,0,,1787,bank_clock_tree.rst
bank_route_first,sign-off (6 checks failed),184,0,8.1,0,0,1787,bank_route.rst
bank_route_second,sign-off (netlist unreadable: name clash),,,,0,0,1809,bank_route.rst
bank_route,sign-off (crossings and record open),180,0,9.4,0,0,1809,bank_route.rst
