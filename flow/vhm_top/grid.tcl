# vhm_top power grid
# M1 and M2 rails follow the rows in the channels, the spine and the west column. M5 and M6
# straps cover the core outside the blocks, and M7 straps run north-south over the whole die and
# are the supply pins. The core's M6 straps cross RAY and meet its M5 supply pins, and the M7
# straps cross the BANKs and meet their M6 supply pins.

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
# Vias between M6 and M7 straps take a wider cut pitch than the tool's default, whose cuts stand
# 34 nm apart where the deck's V6 spacing rules want 45.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $grid_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $grid_top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Blocks
define_pdn_grid -name ray -voltage_domains CORE -macro -cells vhm_ray \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid ray -layers {M5 M6}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells vhm_bank \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
