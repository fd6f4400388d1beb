# vhm_ray floorplan
# The point buffer sits in the south-west corner with its pins facing east. The ingress logic
# lies between the points pins and the buffer, the geometry pipeline fills the middle, and the
# lanes run along the east edge next to the crossbar.

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Point buffer
# Mirrored so that its pins face east. RAY routes up to M5 only, which is vertical, so no
# horizontal net can cross the RAM and every port lies north or east of it.
set buffer [macros_of fakeram_256x64 1]
put_macro $buffer $core_x0 $core_y0 MY
hold_room $buffer
lassign [macro_box $buffer] buffer_x0 buffer_y0 buffer_x1 buffer_y1

# West ports
# The points enter just above the buffer, so that the skid buffer and the write port stay next
# to it. Clocks, resets, ring and scan inputs follow just north of them.
set points_from [expr {$buffer_y1 + $macro_halo + 2.0}]
set points_to [expr {$points_from + 30.0}]
set control_to [expr {$points_to + 15.0}]

# East ports
# The ring and scan outputs and the flush request sit at the north end, towards BANK0. Each lane
# then takes an equal band of the rest of the edge, lane 0 furthest north, so that its queue
# entries in the spine stay beside it.
set east_to [expr {$core_y1 - 2.0}]
set misc_from [expr {$east_to - 6.0}]
set lane_to [expr {$misc_from - 1.0}]
set lane_from [expr {$core_y0 + 2.0}]
set lanes [llength [ports_matching {lane_valid*}]]
set update_width [expr {[llength [ports_matching {lane_data*}]] / $lanes}]
set lane_band [expr {($lane_to - $lane_from) / $lanes}]

set taken {}
foreach name [ports_matching $east_pins] {
  dict set taken $name 1
}
set points [ports_matching {pts_*}]
ports_on_edge $points left $points_from $points_to
foreach name $points {
  dict set taken $name 1
}
ports_on_edge [ports_matching $west_pins $taken] left $points_to $control_to
ports_on_edge [ports_matching {flush_req ring_out_* scan_out*}] right $misc_from $east_to

for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend names "lane_bank\[[expr {2 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "lane_credit\[[expr {4 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < $update_width} {incr bit} {
    lappend names "lane_data\[[expr {$update_width * $lane + $bit}]\]"
  }
  set top [expr {$lane_to - $lane * $lane_band}]
  set_io_pin_constraint -pin_names $names -region right:[expr {$top - $lane_band + 0.5}]-$top -group -order
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
