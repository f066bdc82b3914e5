source [file join [file dirname [info script]] load.tcl]
read_db $build/scan_swap.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# RESULTS
write_db $build/global_place.odb
write_def $build/global_place.def
