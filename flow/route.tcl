source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_level_rc
set_level_dont_use
set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
# The router orders nets by their slack, so it starts from the placed wires' estimates. Each level sets the
# share of each layer's tracks kept back from global routing.
estimate_placed_wires
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_routed_wires
write_stage_figures global_route

# REPAIR ON GLOBAL ROUTES
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_route -start_incremental
if {$route_repair_design} {
  repair_design
  estimate_routed_wires
}
repair_timing -setup
unset_dont_use $hold_cells
estimate_routed_wires
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_routed_wires
write_stage_figures global_route_repaired

# ANTENNAS
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so the check finds
# nothing here. It stays for a LEF that states them.
set antennas [check_antennas -report_file $reports/route_antennas_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
set route_layers [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers

# REPAIR ON EXTRACTED WIRES
# Routing takes a few picoseconds of hold and setup from what the global routes promised.
unset_dont_use $hold_cells
repair_timing_on_routes -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [concat -output_drc $reports/route_drc.rpt $route_layers]
set_dont_use $hold_cells

# SLEW REPAIR ON ROUTES
# Where design repair stays off, a pin within the slew margin of its limit gets a buffer halfway between its net's
# driver and farthest load, and the net is routed again. At the top these are long nets that repair on global
# routes left on M2 in the central channel.
set slew_nets [dict create]
if {!$route_repair_design} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  with_output_to_variable slew_report {report_check_types -max_slew -max_count 1000 -digits 2}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ } $line -> pin_name limit slew]
        && $slew > (1.0 - $slew_margin / 100.0) * $limit} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      dict set slew_nets [sta::sta_to_db_net $net] $net
    }
  }
  puts "route: [dict size $slew_nets] nets within $slew_margin% of their slew limit"
}

if {[dict size $slew_nets] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  dict for {db_net net} $slew_nets {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getBBox]
      }
    }
    if {$driver eq ""} {
      puts "route: [$db_net getName] has no cell driver and keeps its wire"
      continue
    }
    set far_x [$driver xCenter]
    set far_y [$driver yCenter]
    set far_distance 0
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$driver xCenter]) + abs([$box yCenter] - [$driver yCenter])}]
      if {$distance > $far_distance} {
        set far_x [$box xCenter]
        set far_y [$box yCenter]
        set far_distance $distance
      }
    }
    set location [list [expr {([$driver xCenter] + $far_x) / 2.0 / $dbu}] [expr {([$driver yCenter] + $far_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $slew_buffer -net $net -location $location -buffer_name slew_repair -net_name slew_repair
    puts [format "route: buffer on %s at (%.1f, %.1f) um, halfway along %.1f um" [$db_net getName] {*}$location \
      [expr {double($far_distance) / $dbu}]]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers
}

# FILL
# The DRC deck wants every row site filled. Decap cells carry M1 shapes that would meet the wires, so the
# rows are filled with plain spacers alone, in both threshold flavours so that each gap can match its
# neighbours' implant. The taps stay where they stand.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ROUTED TIMING
write_db $build/route.odb
write_def $build/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
write_stage_figures route
check_antennas -report_file $reports/route_antennas.rpt
