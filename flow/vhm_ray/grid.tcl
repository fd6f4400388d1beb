# vhm_ray power grid
# M1 and M2 rails follow the rows. M5 straps run north-south over the whole core, the point
# buffer included, where they meet its M4 supply bars, and carry the supply pins. M4 only holds
# the ring's north and south sides: an M4 strap over the rows would cut the via stacks of the
# rails beside it.

# The stage engine sources a hook inside a procedure, so run this one at the global level
if {[info level]} {
  uplevel #0 [list source [info script]]
  return
}

source $::env(VHM_ROOT)/flow/lib/settings.tcl
load_settings

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core
# The rails reach the M5 straps through stacked vias, and the ring ties the straps' ends together.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring -grid core -layers $grid_ring_layers -widths {0.120 0.120} -spacings {0.072 0.072} \
  -core_offsets {0.2 0.2}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $grid_strap_pitch -offset 1.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Point buffer
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells [design_masters BLOCK] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid buffer -layers {M4 M5}
