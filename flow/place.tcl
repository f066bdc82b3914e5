source [file join [file dirname [info script]] load.tcl]
read_db $build/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# RESULTS
write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $tap_cell] $build/place.v
