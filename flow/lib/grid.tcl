# Power grid of a level
# Rails on M1 and M2 follow the rows. Two strap layers cross the core, and the lower one also
# crosses each macro and meets its M4 supply pins. The upper straps are the level's supply pins.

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

# Strap widths and spacings per layer (um)
set strap_shape {
  M4 {0.096 0.096}
  M5 {0.120 0.072}
  M6 {0.288 0.096}
  M7 {0.544 0.160}
}

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set offset 1.0
foreach layer $grid_strap_layers {
  lassign [dict get $strap_shape $layer] width spacing
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $grid_strap_pitch \
    -offset $offset
  set offset [expr {$offset + 0.5}]
}
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer $grid_strap_layers {
  add_pdn_connect -grid core -layers [list $lower $layer]
  set lower $layer
}

# Macros
# Their supply pins are M4 stripes; the core's vertical straps on M5 cross them.
set macro_masters [design_masters BLOCK]
if {[llength $macro_masters]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  if {[info exists grid_macro_strap_pitch]} {
    # A macro draws its current near its middle, and a via of the core's straps can lie half a
    # strap pitch away along a thin M4 pin. Straps of its own bring a via close to every point.
    set layer [lindex $grid_strap_layers 0]
    lassign [dict get $strap_shape $layer] width spacing
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
      -pitch $grid_macro_strap_pitch -offset [expr {$grid_macro_strap_pitch / 2}]
    add_pdn_connect -grid macros -layers [list M4 $layer]
    add_pdn_connect -grid macros -layers [list $layer [lindex $grid_strap_layers 1]]
  } else {
    add_pdn_connect -grid macros -layers {M4 M5}
  }
}
