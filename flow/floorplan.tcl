source [file join [file dirname [info script]] load.tcl]

# DESIGN
read_lef [lindex $::env(LEF_FILES) 0]
foreach lef [lrange $::env(LEF_FILES) 1 end] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Flops count at the size of their scan twins, since the swap comes after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin_name [regsub $scan_twin_from [$master getName] $scan_twin_to]
  if {$twin_name ne [$master getName]} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $place_utilization}]

# With slice margins mx and my across both sides, n columns, a core of w x h and the unit's aspect r:
#   n (w + mx) + unit_side_width = r (2 (h + my) + unit_side_height),  w h = core_area
# so n w^2 + k w - 2 r core_area = 0, with k = n mx + unit_side_width - 2 r my - r unit_side_height.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]
set k [expr {$unit_columns * $margin_x + $unit_side_width - 2 * $unit_aspect * $margin_y \
  - $unit_aspect * $unit_side_height}]
set width [expr {(-$k + sqrt($k * $k + 8.0 * $unit_columns * $unit_aspect * $core_area)) / (2.0 * $unit_columns)}]
set sites [expr {int(ceil($width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_right}]
set die_uy [expr {$core_uy + $margin_top}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The cache ways stand at the west and east edges with their pins towards the middle, and the
# ray tables stand along the north edge, which is away from the interface.
set ways {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $cache_master {lappend ways [$inst getName]} \
    $ray_table_master {lappend tables [$inst getName]}
}
set ways [lsort -dictionary $ways]
set tables [lsort -dictionary $tables]
if {[llength $ways] != 2 || [llength $tables] != 3} {
  error "floorplan: expected 2 $cache_master and 3 $ray_table_master, found [llength $ways] and [llength $tables]"
}

set m4_pitch 0.048
set way_master [$db findMaster $cache_master]
set way_width [expr {double([$way_master getWidth]) / $dbu}]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
set way_y [expr {floor(($core_uy - $way_height) / $m4_pitch) * $m4_pitch}]
if {$way_y - $core_ly < 10.0 * $macro_halo} {
  error "floorplan: core height $core_height um leaves no room below the cache ways"
}
place_macro -macro_name [lindex $ways 0] -location [list $core_lx $way_y] -orientation MY
set way_east_x [expr {$core_lx + floor(($core_width - $way_width) / $site_width) * $site_width}]
place_macro -macro_name [lindex $ways 1] -location [list $way_east_x $way_y] -orientation R0

set table_master [$db findMaster $ray_table_master]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set table_y [expr {floor(($core_uy - $table_height) / $m4_pitch) * $m4_pitch}]
set span_lx [expr {$core_lx + $way_width + $macro_halo}]
set span_ux [expr {$way_east_x - $macro_halo}]
set span_step [expr {($span_ux - $span_lx) / [llength $tables]}]
set middle_x [expr {($core_lx + $core_ux) / 2.0}]
set index 0
foreach table $tables {
  set centre [expr {$span_lx + ($index + 0.5) * $span_step}]
  set x [expr {round(($centre - $table_width / 2.0) / $site_width) * $site_width}]
  set orientation [expr {$centre < $middle_x - $table_width ? "MY" : "R0"}]
  place_macro -macro_name $table -location [list $x $table_y] -orientation $orientation
  incr index
}

foreach name [concat $ways $tables] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Wires from the macro pins need room beside the halo, so global placement leaves a strip there free.
# It is soft, since the row-end taps stand in it.
foreach name [concat $ways $tables] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pins_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins_x [expr {$pins_x + [[$iterm getBBox] xCenter]}]
    incr pins
  }
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set uy [expr {min(double([$box yMax]) / $dbu + $macro_halo, $core_uy)}]
  if {$pins_x / $pins < [$box xCenter]} {
    set region [list [expr {$lx - $macro_halo - $macro_pin_keepout}] $ly [expr {$lx - $macro_halo}] $uy]
  } else {
    set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $macro_pin_keepout}] $uy]
  }
  create_blockage -region $region -soft
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] < $short_row_width * $dbu} {
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# PINS
# Pins stand on tracks of the interface edge, clear of the supply straps, with the clock in the middle.
set layer [[$db getTech] findLayer $pin_layer]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set straps {}
for {set x [expr {$core_lx + $strap_offset}]} {$x < $core_ux} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list [expr {$x - $strap_width / 2.0 - $strap_spacing}] \
    [expr {$x + 1.5 * $strap_width + 2 * $strap_spacing}]]
}

proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] eq $bus} {
      lappend bits [$bterm getName]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $bus"
  }
  return [lsort -dictionary $bits]
}

# The next track from index on in the direction of step that no strap covers.
proc free_track {index step} {
  global tracks straps dbu
  while {$index > 0 && $index < [llength $tracks] - 1} {
    set x [expr {double([lindex $tracks $index]) / $dbu}]
    set blocked 0
    foreach range $straps {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      return $index
    }
    incr index $step
  }
  error "floorplan: no free track left for pins"
}

proc place_on_track {name index} {
  global tracks dbu pin_layer pin_width pin_length
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {double([lindex $tracks $index]) / $dbu}] \
    [expr {$pin_length / 2.0}]] -pin_size [list $pin_width $pin_length]
}

set west {}
foreach bus $pin_order_west {
  lappend west [bus_bits $block $bus]
}
set east {}
foreach bus $pin_order_east {
  lappend east [bus_bits $block $bus]
}
set placed [expr {1 + [llength [concat {*}$west]] + [llength [concat {*}$east]]}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "floorplan: the pin order names $placed ports of $ports"
}

# A tenth of the edge is left for the tracks under the straps.
set side_bits [expr {max([llength [concat {*}$west]], [llength [concat {*}$east]])}]
set gap_tracks [expr {int(round($pin_group_gap / $track_pitch))}]
set side_gaps [expr {max([llength $west], [llength $east]) * $gap_tracks}]
set side_tracks [expr {int(0.9 * ($die_ux / 2.0 - $pin_corner_space) / $track_pitch) - $side_gaps}]
set step_tracks [expr {$side_tracks / $side_bits}]
if {$step_tracks < 2} {
  error "floorplan: the interface edge is too short for $placed pins"
}

set middle [expr {round(($die_ux / 2.0 - double([lindex $tracks 0]) / $dbu) / $track_pitch)}]
set clock_index [free_track $middle 1]
place_on_track clk $clock_index
set index $clock_index
foreach bits [lreverse $west] {
  foreach bit [lreverse $bits] {
    set index [free_track [expr {$index - $step_tracks}] -1]
    place_on_track $bit $index
    set west_end [expr {double([lindex $tracks $index]) / $dbu}]
  }
  incr index [expr {-$gap_tracks}]
}
set index $clock_index
foreach bits $east {
  foreach bit $bits {
    set index [free_track [expr {$index + $step_tracks}] 1]
    place_on_track $bit $index
    set east_end [expr {double([lindex $tracks $index]) / $dbu}]
  }
  incr index $gap_tracks
}
if {$west_end < $pin_corner_space || $east_end > $die_ux - $pin_corner_space} {
  error "floorplan: pins run from $west_end to $east_end um, past the corners"
}
puts [format "floorplan: %d pins on %s from %.2f to %.2f um, %d tracks apart, clock at %.3f um" \
  $placed $pin_layer $west_end $east_end $step_tracks [expr {double([lindex $tracks $clock_index]) / $dbu}]]

# RESULTS
write_db $build/floorplan.odb
write_def $build/floorplan.def
