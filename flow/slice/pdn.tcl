# Slice power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails up to TopMetal1 straps, which are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Metal5 straps across each memory's Metal4 supply pins
define_pdn_grid -name memories -macro -cells $sram_macros -voltage_domains CORE
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen
