run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
bank_floorplan_grid,floorplan (grid step killed),,,,,,,bank_floorplan_grid.rst
bank_detail_place,global placement (detailed placement failed),,,,,,,bank_detail_place.rst
bank_place_shift,detailed placement (shift unconstrained),-1540 (shift),-4349 (shift),11.1,,,1631,bank_place_shift.rst
bank_place,detailed placement,0,0,11.4,,,1635,bank_place.rst
