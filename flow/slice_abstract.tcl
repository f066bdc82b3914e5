source [file join [file dirname [info script]] load.tcl]
set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
read_db $build/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# VIEWS
# One corner in each session, with the SDC's driving cells left out, so that neither the slow corner's
# clock-to-output nor the clock port's driver enters the other corners' arcs.
set abstract $build/abstract
file mkdir $abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
