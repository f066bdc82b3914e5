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

# M4 PADS OVER THE MEMORIES
# Where a via meets a memory's 96 nm tall M4 supply pin, the grid generator draws the via's M4 pad over the pin's
# whole height. M4's vertical widths must be odd multiples of its 24 nm minimum (ASAP7 design rule manual, M4.W.3),
# and a 96 nm pad is not; the memories' own layouts draw no metal to hide it. Each such via is replaced at its
# place by a copy with the same cuts and M5 pad whose M4 is one 24 nm bar over each row of cuts, inside the pin.
proc trim_m4_pads {block} {
  set count 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} { continue }
        set m4 {}
        set rows {}
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M4"} { set m4 $box }
          if {$layer eq "V4"} { lappend rows [list [$box yMin] [$box yMax]] }
        }
        set rows [lsort -unique $rows]
        if {$m4 eq "" || [llength $rows] == 0} { error "via [$via getName] has no M4 pad or no cuts" }
        if {[llength $rows] == 1 && [lindex $rows 0] eq [list [$m4 yMin] [$m4 yMax]]} { continue }
        set name "[$via getName]_m4rows"
        set trimmed [$block findVia $name]
        if {$trimmed eq "NULL"} {
          set trimmed [odb::dbVia_create $block $name]
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M4"} { continue }
            odb::dbBox_create $trimmed [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          foreach row $rows {
            odb::dbBox_create $trimmed [$m4 getTechLayer] [$m4 xMin] [lindex $row 0] [$m4 xMax] [lindex $row 1]
          }
        }
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $trimmed $x $y $shape
        incr count
      }
    }
  }
  puts "trim_m4_pads: $count vias"
}
trim_m4_pads [ord::get_db_block]

# VIAS BESIDE THE MEMORIES' SIGNAL PINS
# A strap that crosses a memory's pin edge drops a via onto the end of each supply pin there, and its M4 pad then
# lies 24 nm from the 24 nm signal pin beside that end, where M4 needs 40 nm end to end (M4.S.2: 30 markers in
# the unit's drc check of the trimmed grid). Such a via is left out; the pin keeps the vias of the other straps
# that cross it.
proc macro_signal_pin_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    lassign [$inst getLocation] ox oy
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} { continue }
          set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
          switch $orient {
            R0 { set r [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
            MY { set r [list [expr {$ox + $w - $x2}] [expr {$oy + $y1}] [expr {$ox + $w - $x1}] [expr {$oy + $y2}]] }
            MX { set r [list [expr {$ox + $x1}] [expr {$oy + $h - $y2}] [expr {$ox + $x2}] [expr {$oy + $h - $y1}]] }
            R180 { set r [list [expr {$ox + $w - $x2}] [expr {$oy + $h - $y2}] [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}]] }
            default { error "macro [$inst getName] has orientation $orient, which the pin search does not take" }
          }
          lappend boxes $r
        }
      }
    }
  }
  return $boxes
}

proc drop_vias_near_macro_pins {block end_space side_space} {
  set pins [macro_signal_pin_boxes $block]
  if {[llength $pins] == 0} { error "no signal pins found on the macros" }
  set dropped 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} { continue }
        lassign [$sbox getViaXY] x y
        set near 0
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "M4"} { continue }
          set ax1 [expr {$x + [$box xMin]}]; set ax2 [expr {$x + [$box xMax]}]
          set ay1 [expr {$y + [$box yMin]}]; set ay2 [expr {$y + [$box yMax]}]
          foreach pin $pins {
            lassign $pin bx1 by1 bx2 by2
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            if {($gap_y < 0 && $gap_x < $end_space) || ($gap_x < 0 && $gap_y < $side_space)} { set near 1; break }
          }
          if {$near} { break }
        }
        if {$near} {
          odb::dbSBox_destroy $sbox
          incr dropped
        }
      }
    }
  }
  puts "drop_vias_near_macro_pins: $dropped vias"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
drop_vias_near_macro_pins [ord::get_db_block] [expr {round(0.040 * $dbu)}] [expr {round(0.024 * $dbu)}]

check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $build/pdn.odb
write_def $build/pdn.def
