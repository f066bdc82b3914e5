# Flat static IR drop of the unit: the top's routed layout with every slice's own supply wires, cells and memories
# put in place of the slice's abstract, each cell drawing its measured power. Run by checks/flat_ir, which passes
# the inputs in the environment and reads the last line.
#
# The rail budget (Static IR drop, block specification) is 3% a rail, shared out as 1.5% to the top and 1.5% to
# each slice (Power, plan). Judged here:
#   top     the top's own cells                                   at most the top's share
#   pins    each slice's supply pins, as the slice instance reads at most the top's share
#   total   every cell of a slice, top and slice drops together  at most the whole rail budget

proc fail {message} {
  puts "CHECK FAIL flat-ir $message"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set unit_def [env_value CHECK_UNIT_DEF]
set slice_def [env_value CHECK_SLICE_DEF]
set slice_lef [env_value CHECK_SLICE_LEF]
set unit_power [env_value CHECK_UNIT_POWER]
set slice_power [env_value CHECK_SLICE_POWER]
set macro_mw [env_value CHECK_MACRO_MW]
set rc_file [env_value CHECK_RC_FILE]
set volts [env_value CHECK_VOLTS]
set top_pct [env_value CHECK_TOP_PCT]
set total_pct [env_value CHECK_TOTAL_PCT]
set out [env_value CHECK_OUT]
set lefs [env_value LEF_FILES]
foreach file [concat $lefs [list $unit_def $slice_def $slice_lef $unit_power $slice_power $rc_file]] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# POWER
# Each row: instance, cell, internal, switching, leakage, total (W). Names carry no escapes.
proc read_power {file} {
  set power [dict create]
  set stream [open $file]
  set header [gets $stream]
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] 5] ne "total_w"} {
    fail "$file: header '$header' is not instance ... total_w"
  }
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$file line $line_number unread: $line"
    }
    dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $stream
  if {[dict size $power] == 0} {
    fail "$file has no instance"
  }
  return $power
}
set top_power [read_power $unit_power]
set cell_power [read_power $slice_power]
# Memories draw the specification's access power on top of their Liberty power (macro name, mW).
set macro_adders [dict create]
foreach {macro mw} $macro_mw {
  dict set macro_adders $macro [expr {$mw / 1000.0}]
}

# LAYOUT
foreach lef $lefs {
  read_lef $lef
}
read_lef $slice_lef
read_def $unit_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sheet resistance of each layer from the platform's per-micron estimates at the layer's least width, and each cut's.
# M8 and M9 have no estimate there; they take M7's, above the extraction rules' figures at their least width.
set stream [open $rc_file]
set rc_text [read $stream]
close $stream
set sheet [dict create]
foreach {- layer ohms_per_um} [regexp -all -inline -line {^\s*set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $rc_text] {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  dict set sheet $layer [expr {$ohms_per_um * 1000.0 * $width}]
}
foreach {- layer ohms} [regexp -all -inline -line {^\s*set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $rc_text] {
  dict set sheet $layer [expr {$ohms * 1000.0}]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer]} {
    fail "$rc_file gives no resistance for $layer"
  }
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
puts "flat-ir: resistance [join [lmap {layer ohms} $sheet {format %s=%.3f $layer $ohms}] { }] (ohm a square or a cut)"

# THE SLICE'S LAYOUT
set slice_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $slice_db $lef
}
set slice_chip [odb::read_def [$slice_db getTech] $slice_def]
if {$slice_chip eq "NULL"} {
  fail "$slice_def unread"
}
set slice_block [$slice_chip getBlock]
if {[$slice_block getDbUnitsPerMicron] != $dbu} {
  fail "the slice's units ([$slice_block getDbUnitsPerMicron]) differ from the top's ($dbu)"
}
set slice_die [$slice_block getDieArea]
if {[$slice_die xMin] != 0 || [$slice_die yMin] != 0} {
  fail "the slice's die does not start at the origin"
}
set slice_height [$slice_die yMax]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$slice_block getName]} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  fail "no instance of [$slice_block getName] in $unit_def"
}

# Orientation of a cell of a slice placed with orientation O: O after the cell's own (N or FS slices).
proc place_orient {slice_orient cell_orient} {
  if {$slice_orient eq "R0"} {
    return $cell_orient
  }
  return [dict get {R0 MX MX R0 MY R180 R180 MY} $cell_orient]
}

# Block vias of the slice, made again in the top under their own names.
set via_map [dict create]
foreach via [$slice_block getVias] {
  set copy [odb::dbVia_create $block "flat_[$via getName]"]
  if {[$via hasParams]} {
    # the parameters name the slice's layers: name the top's instead
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
    $params setCutLayer [$tech findLayer [[$params getCutLayer] getName]]
    $params setTopLayer [$tech findLayer [[$params getTopLayer] getName]]
    $copy setViaParams $params
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set via_map [$via getName] $copy
}

set watts [dict create]
set missing 0
set copied 0
set slice_mw [dict create]
foreach slice $slices {
  set prefix [string map {\\ {}} [$slice getName]]
  set orient [$slice getOrient]
  if {$orient ni {R0 MX}} {
    fail "$prefix has orientation $orient; only N and FS are handled"
  }
  set ox [lindex [$slice getLocation] 0]
  set oy [lindex [$slice getLocation] 1]
  # cell and shape coordinates into the top's
  if {$orient eq "R0"} {
    set tx "$ox + \$x"
    set ty "$oy + \$y"
  } else {
    set tx "$ox + \$x"
    set ty "$oy + $slice_height - \$y"
  }
  set total 0.0
  foreach cell [$slice_block getInsts] {
    set name [string map {\\ {}} [$cell getName]]
    set master_name [[$cell getMaster] getName]
    if {![dict exists $cell_power $name]} {
      if {[incr missing] == 1} {
        set first_missing $name
      }
      continue
    }
    set w [lindex [dict get $cell_power $name] 1]
    if {[dict exists $macro_adders $master_name]} {
      set w [expr {$w + [dict get $macro_adders $master_name]}]
    }
    if {$w <= 0.0} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name for $name"
    }
    set copy [odb::dbInst_create $block $master "$prefix/$name"]
    set box [$cell getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set x1 [expr $tx]
    set y1 [expr $ty]
    set y [$box yMax]
    set y2 [expr $ty]
    $copy setOrient [place_orient $orient [$cell getOrient]]
    $copy setLocation $x1 [expr {min($y1, $y2)}]
    $copy setPlacementStatus FIRM
    dict set watts [$copy getName] $w
    set total [expr {$total + $w}]
    incr copied
  }
  dict set slice_mw $prefix [expr {$total * 1000.0}]

  # supply wires and vias
  foreach net_name {VDD VSS} {
    set slice_net [$slice_block findNet $net_name]
    set net [$block findNet $net_name]
    if {$slice_net eq "NULL" || $net eq "NULL"} {
      fail "no net $net_name in both layouts"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach slice_swire [$slice_net getSWires] {
      foreach box [$slice_swire getWires] {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set vx [expr $tx]
          set vy [expr $ty]
          if {[$box getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$tech findVia [[$box getTechVia] getName]] $vx $vy $type
          } else {
            odb::dbSBox_create $swire [dict get $via_map [[$box getBlockVia] getName]] $vx $vy $type
          }
        } else {
          set x [$box xMin]
          set y [$box yMin]
          set x1 [expr $tx]
          set y1 [expr $ty]
          set x [$box xMax]
          set y [$box yMax]
          set x2 [expr $tx]
          set y2 [expr $ty]
          odb::dbSBox_create $swire [$tech findLayer [[$box getTechLayer] getName]] \
            $x1 [expr {min($y1, $y2)}] $x2 [expr {max($y1, $y2)}] $type
        }
      }
    }
  }
}
# The power report lists every instance, fill and taps too: one that it misses is of another layout.
set slice_rows [dict size $cell_power]
if {$missing > 0} {
  fail "$missing instances over the [llength $slices] copies of the slice, $first_missing first, have no row in $slice_power"
}
dict for {prefix mw} $slice_mw {
  puts [format "flat-ir: %s draws %.2f mW from %d rows" $prefix $mw $slice_rows]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The slices' abstracts stay as probes of their pins and draw nothing; the top's cells draw their own power.
set top_total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    continue
  }
  if {[[$inst getMaster] getName] eq [$slice_block getName]} {
    dict set watts $name 0.0
  } elseif {[dict exists $top_power $name]} {
    set w [lindex [dict get $top_power $name] 1]
    dict set watts $name $w
    set top_total [expr {$top_total + $w}]
  } else {
    fail "$name of the top's layout has no row in $unit_power"
  }
}
puts [format "flat-ir: the top's cells draw %.2f mW; %d slice cells copied" [expr {$top_total * 1000.0}] $copied]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $out

# JUDGEMENT
set failures {}
foreach net_name {VDD VSS} {
  set file [file join $out $net_name.voltage.csv]
  file delete $file
  analyze_power_grid -net $net_name -voltage_file $file
  if {![file isfile $file]} {
    fail "$net_name: the analysis wrote no voltages"
  }
  set worst [dict create top {0 none} pins {0 none} total {0 none}]
  set stream [open $file]
  gets $stream
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    set v [lindex $fields 5]
    if {![string is double -strict $v]} {
      fail "$file unread line: $line"
    }
    incr rows
    set drop [expr {$net_name eq "VDD" ? $volts - $v : $v}]
    if {[string match "slices*u_slice" $name]} {
      set kind pins
    } elseif {[string match "slices*u_slice/*" $name]} {
      set kind total
    } else {
      set kind top
    }
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $name]
    }
  }
  close $stream
  if {$rows == 0} {
    fail "$file has no row"
  }
  foreach {kind limit} [list top $top_pct pins $top_pct total $total_pct] {
    lassign [dict get $worst $kind] drop name
    set pct [expr {100.0 * $drop / $volts}]
    set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
    puts [format "flat-ir: %s %-5s worst %.2f mV (%.3f%%, limit %.1f%%) at %s: %s" \
      $net_name $kind [expr {$drop * 1000.0}] $pct $limit $name $verdict]
    if {$verdict eq "FAIL"} {
      lappend failures "$net_name $kind [format %.3f $pct]%"
    }
  }
}
if {[llength $failures] > 0} {
  puts "CHECK FAIL flat-ir [join $failures {, }]"
  exit 1
}
puts "CHECK PASS flat-ir"
