source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# MACRO GRIDS
# The core straps run on over the macros, which block only M1 to M4, and the macro grids drop vias
# from them onto the macros' M4 supply pins. Straps of a macro grid's own would be cut off from the
# core grid, since the slice has no layer above M5 to join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $build/pdn.odb
write_def $build/pdn.def
