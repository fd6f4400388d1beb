# vhm_bank floorplan
# From west to east: the update port and FIFO above the bucket ways, the bucket ways on the west
# edge, the probe and allocate logic with the LRU RAM at the north edge, the west pool pair, the
# update channel, the east pool pair and the eviction port.

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]

set buckets [macros_of fakeregfile_32x46 4]
set pool [macros_of fakeregfile_128x64 4]
set lru [macros_of fakeram7_64x28 1]
lassign [macro_size [lindex $buckets 0]] bucket_width bucket_height
lassign [macro_size [lindex $pool 0]] pool_width pool_height
lassign [macro_size $lru] lru_width lru_height

# Channels
# What is left of the width after the macro columns goes 5 um to the eviction port's output
# registers, 40% of the rest to the update channel (byte select, forwarding, read-modify-write and
# the 512-bit eviction buffer) and the remainder to the probe and allocate logic.
set free_width [expr {$core_width - $bucket_width - 2 * $pool_width}]
set port_width 5.0
set update_width [expr {0.40 * ($free_width - $port_width)}]
set probe_width [expr {$free_width - $port_width - $update_width}]

# Bucket ways
# Stacked from the south on the west edge, mirrored so that their pins face the compare logic.
set y $core_y0
foreach inst $buckets {
  put_macro $inst $core_x0 $y MY
  set y [expr {$y + $bucket_height + $macro_gap}]
}
set bucket_top [expr {$y - $macro_gap}]

# Pool
# Two pairs, centred in height, face each other across the update channel: the west pair
# mirrored, the east pair in R0. Pool read data never crosses a macro, and only the eviction
# word crosses the east pair, above the macros' M1 to M4.
set pool_y [expr {($core_y0 + $core_y1 - 2 * $pool_height - $macro_gap) / 2}]
set west_x [expr {$core_x0 + $bucket_width + $probe_width}]
set east_x [expr {$west_x + $pool_width + $update_width}]
put_macro [lindex $pool 0] $west_x $pool_y MY
put_macro [lindex $pool 1] $west_x [expr {$pool_y + $pool_height + $macro_gap}] MY
put_macro [lindex $pool 2] $east_x $pool_y R0
put_macro [lindex $pool 3] $east_x [expr {$pool_y + $pool_height + $macro_gap}] R0

# LRU RAM
# On the north edge at the east end of the probe logic, pins west towards the LRU engine.
set lru_x [expr {$west_x - 2 * $macro_halo - $hold_room_width - $lru_width}]
put_macro $lru $lru_x [expr {$core_y1 - $lru_height - $macro_gap}] R0

foreach inst [concat $buckets $pool $lru] {
  hold_room $inst
}

# Ports
# Inputs enter on the west above the bucket ways, next to the port registers and the FIFO. The
# eviction port, flush_done, the ring output and the scan outputs leave on the east, beside the
# east pool pair.
set west_from [expr {$bucket_top + $macro_halo}]
set east [ports_matching $east_pins]
ports_on_edge $east right $pool_y [expr {$pool_y + 2 * $pool_height + $macro_gap}]
set taken {}
foreach name $east {
  dict set taken $name 1
}
ports_on_edge [ports_matching $west_pins $taken] left $west_from $core_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
