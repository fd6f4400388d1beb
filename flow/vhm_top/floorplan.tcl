# vhm_top floorplan
# RAY sits in the west column at mid-height, next to the points pins. The spine east of it holds
# the crossbar queues and arbiters and carries the updates north and south to the bank column,
# BANK0 at the north end. The eviction merge sits in the east channel at mid-height, beside the
# blk_ pins.

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_y0 + $core_y1) / 2}]

set ray [macros_of vhm_ray 1]
set banks [macros_of vhm_bank 4]
lassign [macro_size $ray] ray_width ray_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height

# Blocks
put_macro $ray [expr {$core_x0 + $west_gap}] [expr {$middle - $ray_height / 2}] R0

set bank_x [expr {$core_x0 + $west_gap + $ray_width + $spine_width}]
set column_height [expr {4 * $bank_height + 3 * $bank_channel}]
set y [expr {$middle + $column_height / 2 - $bank_height}]
foreach inst $banks orientation $bank_orientations {
  put_macro $inst $bank_x $y $orientation
  set y [expr {$y - $bank_height - $bank_channel}]
}

foreach inst [concat $ray $banks] {
  hold_room $inst
}

# Height spanned by the pins of a block that match a pattern
proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set y0 [to_um [$box yMin]]
    set y1 [to_um [$box yMax]]
    if {$low eq "" || $y0 < $low} {
      set low $y0
    }
    if {$high eq "" || $y1 > $high} {
      set high $y1
    }
  }
  if {$low eq ""} {
    error "floorplan: no pin of [$inst getName] matches $pattern"
  }
  return [list $low $high]
}

# West ports
# The points pins line up with RAY's, so each runs straight east through its port buffer; the
# top's pins take a wider pitch than RAY's, so their band is centred on RAY's and 16 um tall. The
# clocks, resets, ring input and scan inputs follow just north of them, beside RAY's own.
lassign [pin_span $ray pts_*] points_from points_to
set points_middle [expr {($points_from + $points_to) / 2}]
set points_from [expr {$points_middle - 8.0}]
set points_to [expr {$points_middle + 8.0}]
set points [ports_matching {pts_*}]
ports_on_edge $points left $points_from $points_to
set taken {}
foreach name [concat $points [ports_matching $east_pins]] {
  dict set taken $name 1
}
ports_on_edge [ports_matching $west_pins $taken] left $points_to [expr {$points_to + 20.0}]

# East ports
# blk_ leaves at mid-height beside the merge, with the scan outputs just below it. The ring
# output leaves beside BANK3's ring output.
set blocks [ports_matching {blk_*}]
ports_on_edge $blocks right [expr {$middle - 20.0}] [expr {$middle + 20.0}]
ports_on_edge [ports_matching {scan_out*}] right [expr {$middle - 32.0}] [expr {$middle - 21.0}]
lassign [pin_span [lindex $banks 3] ring_out_*] ring_from ring_to
ports_on_edge [ports_matching {ring_out_*}] right [expr {$ring_from - 2.0}] [expr {$ring_to + 2.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
