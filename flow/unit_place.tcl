source [file join [file dirname [info script]] load.tcl]
read_db $build/scan_swap.odb
set ::env(SDC_MODE) $place_sdc_mode
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
# Estimates follow the kit's extraction rules by layer, since the top's long wires run on M6 and M7
# at a third of the resistance that the kit's average wire values give.
read_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use $level_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT GUIDES
# The cells that talk to the slices are held beside them. Other cells may share the regions, which
# are made here, after the scan swap, which replaces every flop.
set core [$block getCoreArea]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    dict set slices [[odb::dbIntProperty_find $inst slice_number] getValue] $inst
  }
}
set columns [expr {([dict size $slices] + 1) / 2}]
set result_band [expr {[$core dy] / [dict size $slices]}]
set west_ux [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] xMin}]]
set east_lx [tcl::mathfunc::max {*}[lmap inst [dict values $slices] {[$inst getBBox] xMax}]]
set channel_ly [tcl::mathfunc::min {*}[lmap inst [dict values $slices] {[$inst getBBox] yMax}]]
set channel_uy [tcl::mathfunc::max {*}[lmap inst [dict values $slices] {[$inst getBBox] yMin}]]
set halo [expr {round($slice_halo * $dbu)}]
set keepout [expr {round($slice_pin_keepout * $dbu)}]
set centres [lmap inst [dict values $slices] {[$inst getBBox] xCenter}]
set middle_x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2}]
set north_row [lmap inst [dict values $slices] {
  if {[[odb::dbIntProperty_find $inst slice_number] getValue] >= $columns} {set inst} else {continue}
}]
set north_east_lx [tcl::mathfunc::max {*}[lmap inst $north_row {[$inst getBBox] xMax}]]

# Synthesis keeps module names on registers only. A guide marked cone also takes the logic in the
# fan-in of its registers, back to other registers, ports and slices, or the placer sets the registers
# apart from their own logic.
proc fan_in_logic {insts} {
  set taken [dict create]
  foreach inst $insts {
    dict set taken [$inst getName] 1
  }
  set found {}
  set queue $insts
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [dict exists $taken [$source getName]] || [$master isBlock]
            || [$master isSequential] || [$master getType] ne "CORE" || [$source getGroup] ne "NULL"} {
          continue
        }
        dict set taken [$source getName] 1
        lappend found $source
        lappend queue $source
      }
    }
  }
  return $found
}

foreach guide $place_guides {
  lassign $guide pattern area extent
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> number]} {
      dict lappend members [expr {$area in {head middle merge north setup} ? "all" : $number}] $inst
    }
  }
  if {[dict size $members] == 0} {
    error "place: no instance matches the placement guide $pattern"
  }
  if {$extent eq "cone"} {
    dict for {number insts} $members {
      dict lappend members $number {*}[fan_in_logic $insts]
    }
  }
  dict for {number insts} $members {
    switch $area {
      head {
        set region_box [list [$core xMin] $channel_ly [expr {$west_ux - $halo}] $channel_uy]
      }
      setup {
        set region_box [list [$core xMin] [$core yMin] [expr {$west_ux - $halo}] $channel_ly]
      }
      middle {
        set member_area 0
        foreach inst $insts {
          set master [$inst getMaster]
          incr member_area [expr {[$master getWidth] * [$master getHeight]}]
        }
        set ly [expr {$channel_ly + $halo + $keepout}]
        set uy [expr {$channel_uy - $halo - $keepout}]
        set width [expr {round($member_area / $place_density / ($uy - $ly))}]
        set region_box [list [expr {$middle_x - $width / 2}] $ly [expr {$middle_x + $width / 2}] $uy]
      }
      north {
        set member_area 0
        foreach inst $insts {
          set master [$inst getMaster]
          incr member_area [expr {[$master getWidth] * [$master getHeight]}]
        }
        set strip [expr {$west_ux - $halo - [$core xMin]}]
        set height [expr {round($member_area / $place_density / $strip)}]
        set region_box [list [$core xMin] [expr {[$core yMax] - $height}] [expr {$west_ux - $halo}] [$core yMax]]
      }
      merge {
        set member_area 0
        foreach inst $insts {
          set master [$inst getMaster]
          incr member_area [expr {[$master getWidth] * [$master getHeight]}]
        }
        set strip [expr {$west_ux - $halo - [$core xMin]}]
        set height [expr {round($member_area / $place_density / $strip)}]
        set region_box [list [$core xMin] $channel_uy [expr {$west_ux - $halo}] [expr {$channel_uy + $height}]]
      }
      east {
        set ly [expr {[$core yMin] + round($number * $result_band)}]
        set lx [expr {$number >= $columns ? $north_east_lx : $east_lx}]
        set region_box [list [expr {$lx + $halo}] $ly [$core xMax] [expr {$ly + round($result_band)}]]
      }
      channel {
        set box [[dict get $slices $number] getBBox]
        set middle [expr {($channel_ly + $channel_uy) / 2}]
        if {$number < $columns} {
          set region_box [list [$box xMin] [expr {$channel_ly + $halo}] [$box xMax] $middle]
        } else {
          set region_box [list [$box xMin] $middle [$box xMax] [expr {$channel_uy - $halo}]]
        }
      }
      default {
        error "place: unknown guide area $area"
      }
    }
    set name "guide_${area}_$number"
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      set region [odb::dbRegion_create $block $name]
      $region setRegionType $guide_region_type
      odb::dbBox_create $region {*}$region_box
      set group [odb::dbGroup_create $region $name]
    }
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "place: %d cells of %s in %s {%.2f %.2f %.2f %.2f}" [llength $insts] $pattern $name \
      {*}[lmap value $region_box {expr {double($value) / $dbu}}]]
  }
}

# GLOBAL PLACEMENT
# The regions guide global placement only. They go before repair, whose buffers would join no region.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
source [file join [file dirname [info script]] unit_scan_stitch.tcl]

# BUS WIRES
# Repair estimates the buses on the layers that they will take. Each buffer that it puts on a bus passes the rule
# on to both of its nets, so the choice is made again on the legal placement.
source [file join [file dirname [info script]] bus_nets.tcl]
set bus_nets [crossing_bus_nets $block $slice_master $bus_pin_pattern]
puts "place: [keep_nets_on_layers $bus_layers $bus_nets] bus nets kept on $bus_layers before repair"

# REPAIR
# Timing repair runs here already, because the long wires between the slices and the strips are
# placed for good at this stage. It runs on a legal placement: on the global one it read the long
# buffered nets to the east strip 170 ps faster than the same cells read once legalized.
# The first repair only sizes the chains of small buffers that design repair put on those nets, and
# sizing down leaves a few slews just over the limit. After design repair mends them, the second
# repair starts near the target and buffers the long nets anew (about 4,000 buffers out, 500 in).
# Repair falls back to the kit's average wire values, which read the long wires here about a third
# lighter than the extraction rules do. The rules are read again before every estimate, so that repair
# works on the wires that the report times (without it, placement read +12 ps where the report read
# -123 ps on the same layout).
buffer_ports
read_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
read_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
read_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# BUS WIRES AGAIN
puts "place: [free_nets_from_layers] nets freed of the layer rule after repair"
set bus_nets [crossing_bus_nets $block $slice_master $bus_pin_pattern]
puts "place: [keep_nets_on_layers $bus_layers $bus_nets] bus nets kept on $bus_layers"

# AREAS
# Utilization of each area of the floorplan: cell area over the area of the rows in it, taps included.
proc area_name {box} {
  global west_ux east_lx channel_ly channel_uy
  set x [$box xCenter]
  set y [$box yCenter]
  if {$x < $west_ux} {
    return west_strip
  }
  if {$x > $east_lx} {
    return east_strip
  }
  if {$y > $channel_ly && $y < $channel_uy} {
    return central_channel
  }
  return slice_channels
}

set row_area [dict create west_strip 0.0 east_strip 0.0 central_channel 0.0 slice_channels 0.0]
set cell_area $row_area
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_area [area_name $box] [expr {[dict get $row_area [area_name $box]] + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set cell_area [area_name $box] [expr {[dict get $cell_area [area_name $box]] + double([$box dx]) * [$box dy]}]
  }
}
set report [open $build/place_areas.rpt w]
dict for {name rows} $row_area {
  set cells [dict get $cell_area $name]
  set line [format "%-16s rows %9.1f um2  cells %9.1f um2  utilization %5.1f%%" $name \
    [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
  puts $report $line
  puts "place: $line"
}
close $report

# TIMING
read_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/place_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min

# RESULTS
write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $tap_cell] $build/place.v
