source [file join [file dirname [info script]] load.tcl]
read_db $build/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PLACES
# Each M7 pair stands in the middle of a free band between two reserved bands. The offset counts to the
# centre line of the first strap.
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set half_width [expr {double([$layer getWidth]) / $dbu / 2.0}]
set band_lx [expr {double([lindex $tracks [expr {$reserved_first_track + $reserved_tracks - 1}]]) / $dbu + $half_width}]
set band_width [expr {($reserved_period_tracks - $reserved_tracks + 1) * $track_pitch - 2 * $half_width}]
set pair_width [expr {2 * $m7_strap_width + $m7_strap_spacing}]
set m7_offset [expr {$band_lx + ($band_width - $pair_width + $m7_strap_width) / 2.0 - $core_lx}]
set m7_pitch [expr {$m7_strap_period * $reserved_period_tracks * $track_pitch}]

# CORE GRID
# Rails in the strips and channels reach the M6 straps through M5 straps, which pdngen keeps off the
# slices. The M6 straps run over the slices as well and take their M5 supply pins. M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strip_strap_layer -width $strip_strap_width -spacing $strip_strap_spacing \
  -pitch $strip_strap_pitch -offset $strip_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch \
  -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch \
  -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strip_strap_layer]
add_pdn_connect -grid core -layers [list $strip_strap_layer M6]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SLICE GRIDS
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [list $slice_master] -halo $slice_halo
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

# CHECKS
# No supply wire may stand on the reserved M7 tracks.
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend obstructions [list [$box xMin] [$box xMax]]
  }
}
set m7_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      incr m7_straps
      foreach span $obstructions {
        if {[$wire xMin] < [lindex $span 1] && [$wire xMax] > [lindex $span 0]} {
          error "pdn: [$net getName] strap at x [expr {double([$wire xMin]) / $dbu}] crosses the reserved $reserved_layer tracks"
        }
      }
    }
  }
}
puts "pdn: $m7_straps $reserved_layer straps, all clear of the reserved tracks"

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $slice_master} {
    continue
  }
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$slice getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# RESULTS
write_db $build/pdn.odb
write_def $build/pdn.def
