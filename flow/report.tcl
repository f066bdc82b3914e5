source [file join [file dirname [info script]] load.tcl]
set stage $::env(REPORT_STAGE)
set mode $::env(SDC_MODE)
read_db $build/$stage.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The top's estimates are those that its placement repaired against, by the kit's extraction rules per
# layer. The kit's average wire values read its long M6 and M7 wires as far slower (the worst path of
# one placement at -132 ps against +52 ps).
if {[info exists m8_resistance]} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  read_extraction_rules $platform/rcx_patterns.rules
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# TIMING
set reports $build/reports
file mkdir $reports
set prefix $reports/${stage}_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_cell_usage -verbose > $reports/${stage}_cells.rpt

# FIGURES
# Utilization counts cells, taps, memories and slices over the core, as sign-off does. Cell counts
# leave taps, memories and slices out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set figures [open ${prefix}_figures.txt w]
puts $figures [format "mode %s" $mode]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "tap_area_um2 %.1f" $tap_area]
puts $figures [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "setup_failing_endpoints %d" [sta::endpoint_violation_count max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $figures
