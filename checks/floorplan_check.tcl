set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set settings_file $::env(CHECK_SETTINGS)
set extra_lefs $::env(CHECK_LEFS)
set platform $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set slice_top_layer M5
set unit_top_layer M7
set reserved_layer M7
set reserved_share [expr {1.0 / 3.0}]
set reserved_window_share 0.30       ;# least share of the tracks in every 20 um of the unit's width
set channel_limit 12.0
set scan_chains_each 4
set aspect_range {1.8 2.2}
# The routed slice sits at 52%. Placement lacks the tree, the hold buffers and the sizing of repair, which add
# 3 to 8 points, so a placed slice is accepted from 44% to 52%.
set placed_utilization {0.44 0.52}
set routed_utilization {0.50 0.54}
set middle_share 0.05                ;# clk within 5% of the edge's length from its middle

set failures 0
set items 0

proc verdict {name ok detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures items level
  if {$failures > 0 || $items == 0} {
    puts "FLOORPLAN CHECK FAIL $level: $failures of $items items failed"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS $level: $items items"
  exit 0
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {}
}

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# SETTINGS
# The flow's settings file is read in an interpreter of its own, so it can set nothing here.
if {$level ni {rst_slice rst_unit}} {
  verdict level 0 "unknown level $level"
  finish
}
set settings [interp create]
$settings eval [list set design $level]
$settings eval [list set platform $platform]
$settings eval [list set build build/$level]
if {[catch {$settings eval [list source $settings_file]} message]} {
  verdict settings 0 "$settings_file: $message"
  finish
}

proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} {
    verdict settings/$name 0 "$settings_file sets no $name"
    return ""
  }
  return [$settings eval [list set $name]]
}

# LAYOUT
if {![file exists $layout]} {
  verdict layout 0 "no file $layout"
  finish
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_def $layout
}
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
puts [format "layout: %s, die %.2f x %.2f um, %d instances" $layout [expr {$die_ux - $die_lx}] \
  [expr {$die_uy - $die_ly}] [llength [$block getInsts]]]

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# Upper layer of a range such as M2-M5.
proc range_top {range} {
  lindex [split $range -] end
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# Edge of the die that a pin touches: west, east, south, north, or none.
proc pin_edge {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [$bterm getBBox]
  set tolerance 0.01
  if {[um [$box xMin]] <= $die_lx + $tolerance} { return west }
  if {[um [$box xMax]] >= $die_ux - $tolerance} { return east }
  if {[um [$box yMin]] <= $die_ly + $tolerance} { return south }
  if {[um [$box yMax]] >= $die_uy - $tolerance} { return north }
  return none
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc centre_x {object} {
  set box [$object getBBox]
  expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}
}

proc centre_y {object} {
  set box [$object getBBox]
  expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"
        && [$master findMTerm CLK] ne "NULL"}
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A buffer or inverter: one signal input, one output, no state.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Chain ends reached from a net through repeaters: scan inputs (INST/SI), scan output ports, and the pins of
# macros whose bus is named in block_inputs. A flop's other loads, functional ports among them, are no ends.
proc chain_ends {net {block_inputs {}}} {
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [bus_name [$bterm getName]] eq "scan_out"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend ends [list flop [$inst getName]]
      } elseif {[is_macro $inst] && [bus_name $pin] in $block_inputs} {
        lappend ends [list block "[$inst getName]/$pin"]
      } elseif {[is_repeater $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $ends
}

# Follows a chain from a net to its end; gives {end_kind end_name flops} or an error text.
proc follow_chain {net block_inputs} {
  set flops {}
  set guard 0
  while {1} {
    set ends [chain_ends $net $block_inputs]
    if {[llength $ends] != 1} {
      return [list error "[llength $ends] chain ends after [llength $flops] flops"]
    }
    lassign [lindex $ends 0] kind name
    if {$kind ne "flop"} {
      return [list $kind $name $flops]
    }
    lappend flops $name
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm QN] getNet]
    if {[incr guard] > 1000000} {
      return [list error "a loop in the chain"]
    }
  }
}

# Pins reached from the scan enable through buffers and inverters alone, with the number of inversions
# on the way (INST/PIN -> 0 or 1). A pin reached both ways is given as 1.
proc enable_reach {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set reached {}
  set nets [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName],$inverted]} {
      continue
    }
    dict set seen [$net getName],$inverted 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $inst]} {
        set flip [string match *INV* $master]
        lappend nets [list [[output_iterm $inst] getNet] [expr {$inverted ^ $flip}]]
      } else {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set reached $pin [expr {[dict exists $reached $pin] ? 1 : $inverted}]
      }
    }
  }
  return $reached
}

# Whether a signal net carries wires (a routed layout), and the highest routing level that they use.
proc wire_top_level {} {
  set top 0
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set routed 1
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
      }
    }
  }
  list $routed $top
}

proc check_scan {chains block_inputs} {
  global block
  set chained {}
  foreach {in_name out_name} $chains {
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL"} {
      verdict scan/$in_name 0 "no port $in_name"
      continue
    }
    set result [follow_chain [$bterm getNet] $block_inputs]
    if {[lindex $result 0] eq "error"} {
      verdict scan/$in_name 0 [lindex $result 1]
      continue
    }
    lassign $result kind name flops
    set ok [expr {$kind eq "port" && $name eq $out_name && [llength $flops] > 0}]
    verdict scan/$in_name $ok "[llength $flops] flops, ends at $kind $name (expected port $out_name)"
    foreach flop $flops {
      dict incr chained $flop
    }
  }
  set flops 0
  set unchained {}
  set twice {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      incr flops
      if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
      } elseif {[dict get $chained [$inst getName]] > 1} {
        lappend twice [$inst getName]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  verdict scan/flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"
  verdict scan/coverage [expr {[llength $unchained] == 0 && [llength $twice] == 0}] \
    "[llength $unchained] scan flops on no chain [lrange $unchained 0 4], [llength $twice] on two"

  set reached [enable_reach scan_en]
  set missing {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] || [is_clock_gate $inst]} {
      set pin "[$inst getName]/SE"
      if {![dict exists $reached $pin] || [dict get $reached $pin]} {
        lappend missing $pin
      }
    }
  }
  verdict scan/enable [expr {[llength $missing] == 0}] \
    "[llength $missing] scan or clock-gate enables not reached from scan_en, uninverted, through buffers and inverters alone [lrange $missing 0 4]"
}

# SLICE
proc check_slice {} {
  global block die_lx die_ly die_ux die_uy slice_top_layer scan_chains_each middle_share
  global placed_utilization routed_utilization

  # Settings
  set top_level [routing_level $slice_top_layer]
  foreach name {signal_layers clock_layers} {
    set range [setting $name]
    if {$range ne ""} {
      set level [routing_level [range_top $range]]
      verdict settings/$name [expr {$level > 0 && $level <= $top_level}] "$range, at most $slice_top_layer"
    }
  }
  foreach name {pin_layer strap_layer} {
    set layer [setting $name]
    if {$layer ne ""} {
      verdict settings/$name [expr {$layer eq $slice_top_layer}] "$layer, supply and pins on $slice_top_layer"
    }
  }
  set halo [setting macro_halo]
  if {$halo ne ""} {
    verdict settings/macro_halo [expr {$halo > 0}] "$halo um"
  }
  set chains [setting scan_chains]
  if {$chains ne ""} {
    verdict settings/scan_chains [expr {$chains == $scan_chains_each}] "$chains chains, $scan_chains_each wanted"
  }
  set planned [setting place_utilization]
  if {$planned ne ""} {
    lassign $placed_utilization low high
    verdict settings/place_utilization [expr {$planned >= $low && $planned <= $high}] \
      "$planned, accepted from $low to $high at placement"
  }
  set cache_master [setting cache_master]
  set table_master [setting ray_table_master]

  # Utilization
  lassign [wire_top_level] routed wire_level
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  verdict placed [expr {$unplaced == 0}] "$unplaced instances are not placed"
  set utilization [expr {$core_area > 0 ? $used / $core_area : 0}]
  lassign [expr {$routed ? $routed_utilization : $placed_utilization}] low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
    "%.1f%% of a %.0f um2 core (cells, taps and macros), accepted from %.0f%% to %.0f%% when %s" \
    [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}] \
    [expr {$routed ? "routed" : "placed"}]]

  # Pins
  set edges {}
  set layers_ok 1
  foreach bterm [signal_bterms] {
    dict lappend edges [pin_edge $bterm] [$bterm getName]
    foreach layer [pin_layers $bterm] {
      if {[routing_level $layer] > $top_level} {
        set layers_ok 0
      }
    }
  }
  set summary [lmap {edge names} $edges {format "%s %d" $edge [llength $names]}]
  verdict pins/edge [expr {[dict size $edges] == 1 && ![dict exists $edges none]}] "pins by edge: $summary"
  verdict pins/layers $layers_ok "every signal pin at or below $slice_top_layer"
  set interface [lindex [dict keys $edges] 0]
  set clock [$block findBTerm clk]
  if {$clock eq "NULL"} {
    verdict pins/clock 0 "no clk port"
  } else {
    if {$interface in {south north}} {
      set offset [expr {[centre_x $clock] - ($die_lx + $die_ux) / 2.0}]
      set length [expr {$die_ux - $die_lx}]
    } else {
      set offset [expr {[centre_y $clock] - ($die_ly + $die_uy) / 2.0}]
      set length [expr {$die_uy - $die_ly}]
    }
    verdict pins/clock [expr {abs($offset) <= $middle_share * $length}] \
      [format "clk %.2f um from the middle of the %s edge" $offset $interface]
  }

  # Macros
  set ways {}
  set tables {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $cache_master} {
      lappend ways $inst
    } elseif {$name eq $table_master} {
      lappend tables $inst
    }
  }
  verdict macros/count [expr {[llength $ways] == 2 && [llength $tables] == 3}] \
    "[llength $ways] $cache_master and [llength $tables] $table_master"
  set middle_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
  foreach way $ways {
    set pins_x 0.0
    set pins 0
    foreach iterm [$way getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pins_x [expr {$pins_x + [centre_x $iterm]}]
      incr pins
    }
    set centre [centre_x $way]
    set west [expr {$centre < $middle_x}]
    set facing [expr {$pins > 0 && ($west ? $pins_x / $pins > $centre : $pins_x / $pins < $centre)}]
    set wanted [expr {$west ? "MY" : "R0"}]
    set orient [$way getOrient]
    verdict macros/[$way getName] [expr {$facing && $orient eq $wanted}] \
      "[expr {$west ? "west" : "east"}] way, $orient (wanted $wanted), pins [expr {$facing ? "face" : "do not face"}] the middle"
  }
  set away 1
  foreach table $tables {
    switch $interface {
      south {set ok [expr {[centre_y $table] > ($die_ly + $die_uy) / 2.0}]}
      north {set ok [expr {[centre_y $table] < ($die_ly + $die_uy) / 2.0}]}
      west {set ok [expr {[centre_x $table] > ($die_lx + $die_ux) / 2.0}]}
      east {set ok [expr {[centre_x $table] < ($die_lx + $die_ux) / 2.0}]}
      default {set ok 0}
    }
    set away [expr {$away && $ok}]
  }
  verdict macros/ray_tables [expr {$away && [llength $tables] > 0}] "ray tables in the half away from the $interface edge"

  # Keep-outs
  if {$halo ne ""} {
    set intruders {}
    foreach macro [concat $ways $tables] {
      set box [$macro getBBox]
      set lx [expr {[um [$box xMin]] - $halo + 0.001}]
      set ly [expr {[um [$box yMin]] - $halo + 0.001}]
      set ux [expr {[um [$box xMax]] + $halo - 0.001}]
      set uy [expr {[um [$box yMax]] + $halo - 0.001}]
      foreach inst [$block getInsts] {
        if {[is_macro $inst] || ![$inst isPlaced]} {
          continue
        }
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $lx && [um [$cell xMin]] < $ux && [um [$cell yMax]] > $ly && [um [$cell yMin]] < $uy} {
          lappend intruders "[$inst getName] by [$macro getName]"
        }
      }
    }
    verdict macros/keep_out [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"
  }

  # Routing layers
  if {$routed} {
    verdict routing/layers [expr {$wire_level <= $top_level}] "signal wires up to routing level $wire_level"
  } else {
    puts "note routing/layers: no wires yet, so the layers stand on the settings and pins above"
  }

  # Scan
  set names {}
  for {set chain 0} {$chain < $scan_chains_each} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  check_scan $names {}
}

# UNIT
proc check_unit {} {
  global block die_lx die_ly die_ux die_uy unit_top_layer reserved_layer reserved_share reserved_window_share
  global channel_limit scan_chains_each aspect_range

  # Settings
  set top_level [routing_level $unit_top_layer]
  foreach name {signal_layers clock_layers} {
    set range [setting $name]
    if {$range ne ""} {
      set level [routing_level [range_top $range]]
      verdict settings/$name [expr {$level > 0 && $level <= $top_level}] "$range, at most $unit_top_layer"
    }
  }
  set chains [setting scan_chains]
  if {$chains ne ""} {
    verdict settings/scan_chains [expr {$chains == $scan_chains_each}] "$chains chains, $scan_chains_each wanted"
  }
  set gap [setting slice_gap]
  if {$gap ne ""} {
    verdict settings/slice_gap [expr {$gap > 0 && $gap <= $channel_limit}] "$gap um, at most $channel_limit"
  }
  set layer [setting reserved_layer]
  set period [setting reserved_period_tracks]
  set tracks [setting reserved_tracks]
  if {$layer ne "" && $period ne "" && $tracks ne ""} {
    verdict settings/reserved [expr {$layer eq $reserved_layer && $period > 0 && double($tracks) / $period >= $reserved_share}] \
      "$tracks of every $period tracks on $layer, a third of $reserved_layer wanted"
  }

  # Outline
  set width [expr {$die_ux - $die_lx}]
  set height [expr {$die_uy - $die_ly}]
  set aspect [expr {$height > 0 ? $width / $height : 0}]
  lassign $aspect_range low high
  verdict outline [expr {$aspect >= $low && $aspect <= $high}] [format "%.1f x %.1f um, %.2f:1" $width $height $aspect]

  # Slices
  set package [open rtl/rst_pkg.sv]
  set text [read $package]
  close $package
  if {![regexp {localparam\s+int\s+SLICES\s*=\s*([0-9]+)\s*;} $text -> count]} {
    verdict slices/count 0 "no SLICES in rtl/rst_pkg.sv"
    return
  }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rst_slice"} {
      lappend slices $inst
    }
  }
  verdict slices/count [expr {[llength $slices] == $count}] "[llength $slices] rst_slice placed, SLICES is $count"
  if {[llength $slices] == 0} {
    return
  }

  # Rows by the slices' centres, south row first.
  set middle_y [expr {([tcl::mathfunc::min {*}[lmap s $slices {centre_y $s}]] \
    + [tcl::mathfunc::max {*}[lmap s $slices {centre_y $s}]]) / 2.0}]
  set south [lsort -real -index 1 [lmap s $slices {
    if {[centre_y $s] < $middle_y} {list $s [centre_x $s]} else {continue}
  }]]
  set north [lsort -real -index 1 [lmap s $slices {
    if {[centre_y $s] >= $middle_y} {list $s [centre_x $s]} else {continue}
  }]]
  verdict slices/rows [expr {[llength $south] > 0 && [llength $north] > 0}] \
    "[llength $south] slices in the south row, [llength $north] in the north row"

  # Each slice's clock pin, which sits on its interface edge, must face the central channel.
  set facing 1
  set channel_low -1e9
  set channel_high 1e9
  foreach entry $south {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || abs([centre_y $clock] - [um [$box yMax]]) > 2.0} {
      set facing 0
    }
    set channel_low [expr {max($channel_low, [um [$box yMax]])}]
  }
  foreach entry $north {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || abs([centre_y $clock] - [um [$box yMin]]) > 2.0} {
      set facing 0
    }
    set channel_high [expr {min($channel_high, [um [$box yMin]])}]
  }
  verdict slices/orientation $facing "every slice's interface edge faces the central channel"

  # Channels. The gaps between the slices of a row are plain and held to the limit. The central channel
  # holds the clock trunk, the buses and the registers beside each slice; it is held to the limit only if it
  # holds no cells, and its width is shown either way.
  set widest 0.0
  set overlaps 0
  foreach row [list $south $north] {
    for {set i 1} {$i < [llength $row]} {incr i} {
      set left [[lindex $row [expr {$i - 1}] 0] getBBox]
      set right [[lindex $row $i 0] getBBox]
      set gap [expr {[um [$right xMin]] - [um [$left xMax]]}]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        incr overlaps
      }
    }
  }
  verdict channels/rows [expr {$widest <= $channel_limit && $overlaps == 0}] \
    [format "widest gap between slices of a row %.2f um, at most %.1f; %d overlaps" $widest $channel_limit $overlaps]
  set central [expr {$channel_high - $channel_low}]
  set west_end [tcl::mathfunc::min {*}[lmap s $slices {um [[$s getBBox] xMin]}]]
  set east_end [tcl::mathfunc::max {*}[lmap s $slices {um [[$s getBBox] xMax]}]]
  set inside 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    set x [centre_x $inst]
    set y [centre_y $inst]
    if {$x > $west_end && $x < $east_end && $y > $channel_low && $y < $channel_high} {
      incr inside
    }
  }
  verdict channels/central [expr {$central >= 0 && ($inside > 0 || $central <= $channel_limit)}] \
    [format "central channel %.2f um wide, holding %d cells" $central $inside]

  # Pins
  set west_strip [tcl::mathfunc::min {*}[lmap s $slices {um [[$s getBBox] xMin]}]]
  set wrong {}
  set groups {}
  set layers_ok 1
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set bus [bus_name $name]
    set edge [pin_edge $bterm]
    foreach layer [pin_layers $bterm] {
      if {[routing_level $layer] > $top_level} {
        set layers_ok 0
      }
    }
    if {$bus in {clk rst_n scan_en scan_in scan_out} || [string match in_* $bus]} {
      set wanted west
    } elseif {[string match mreq_* $bus] || [string match fill_* $bus]} {
      set wanted north
      if {$edge eq "north" && [centre_x $bterm] > $west_strip} {
        lappend wrong "$name (north, east of the west strip)"
      }
    } elseif {[string match res_* $bus]} {
      set wanted east
      set slice [expr {$bus eq "res_data" ? [bit_index $name] / 114 : [bit_index $name]}]
      dict lappend groups $slice [centre_y $bterm]
    } else {
      set wanted "no edge"
    }
    if {$edge ne $wanted} {
      lappend wrong "$name ($edge, wanted $wanted)"
    }
  }
  verdict pins/edges [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
  verdict pins/layers $layers_ok "every signal pin at or below $unit_top_layer"
  set order_ok [expr {[dict size $groups] == $count}]
  for {set slice 1} {$slice < $count} {incr slice} {
    if {![dict exists $groups $slice] || ![dict exists $groups [expr {$slice - 1}]]} {
      set order_ok 0
      continue
    }
    set below [tcl::mathfunc::max {*}[dict get $groups [expr {$slice - 1}]]]
    set above [tcl::mathfunc::min {*}[dict get $groups $slice]]
    if {$below >= $above} {
      set order_ok 0
    }
  }
  verdict pins/result_order $order_ok "res_* pins grouped by slice, slice 0 southmost, in slice order"
  set clock [$block findBTerm clk]
  if {$clock eq "NULL"} {
    verdict pins/clock 0 "no clk port"
  } else {
    set y [centre_y $clock]
    verdict pins/clock [expr {$y >= $channel_low && $y <= $channel_high}] \
      [format "clk at y %.2f um, central channel from %.2f to %.2f um" $y $channel_low $channel_high]
  }

  # Reserved tracks: the tracks of the layer's grid that lie under its blockages, at five heights.
  set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$grid eq "NULL" ? {} : [lmap x [$grid getGridX] {um $x}]}]
  set heights [lmap share {0.1 0.3 0.5 0.7 0.9} {expr {$die_ly + $share * $height}}]
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set blocked 0
  set counted 0
  set least 1.0
  set window 20.0
  foreach y $heights {
    set spans [lsort -real -index 0 [lmap box $blockages {
      lassign $box lx ly ux uy
      if {$y >= $ly && $y <= $uy} {list $lx $ux} else {continue}
    }]]
    set in_window 0
    set window_tracks 0
    set window_end [expr {$die_lx + $window}]
    set next 0
    foreach x $tracks {
      if {$x > $window_end} {
        if {$window_end <= $die_ux} {
          set least [expr {min($least, double($in_window) / max($window_tracks, 1))}]
        }
        set in_window 0
        set window_tracks 0
        set window_end [expr {$window_end + $window}]
      }
      while {$next < [llength $spans] && [lindex $spans $next 1] < $x} {
        incr next
      }
      set covered [expr {$next < [llength $spans] && [lindex $spans $next 0] <= $x}]
      incr blocked $covered
      incr in_window $covered
      incr counted
      incr window_tracks
    }
  }
  set share [expr {$counted > 0 ? double($blocked) / $counted : 0}]
  verdict reserved [expr {[llength $blockages] > 0 && $share >= $reserved_share - 0.001 && $least >= $reserved_window_share}] \
    [format "%d blockages cover %.1f%% of the %d %s tracks, at least %.1f%% in every %.0f um" [llength $blockages] \
      [expr {100 * $share}] [llength $tracks] $reserved_layer [expr {100 * $least}] $window]

  lassign [wire_top_level] routed wire_level
  if {$routed} {
    verdict routing/layers [expr {$wire_level <= $top_level}] "signal wires up to routing level $wire_level"
  } else {
    puts "note routing/layers: no wires yet, so the layers stand on the settings and pins above"
  }

  # Scan: the top's own chains, then each slice's four, which enter and leave one slice.
  set names {}
  for {set chain 0} {$chain < $scan_chains_each} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  check_scan $names {}
  set reached [enable_reach scan_en]
  set missing [lmap slice $slices {
    set pin "[$slice getName]/scan_en"
    if {[dict exists $reached $pin] && ![dict get $reached $pin]} {continue} else {$slice getName}
  }]
  verdict scan/slice_enable [expr {[llength $missing] == 0}] \
    "[llength $missing] slices whose scan_en is not reached, uninverted, through buffers and inverters alone [lrange $missing 0 4]"
  set owners {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set owner {}
    set ok 1
    for {set chain 0} {$chain < $scan_chains_each} {incr chain} {
      set port [expr {$scan_chains_each * ($slice + 1) + $chain}]
      set bterm [$block findBTerm "scan_in\[$port\]"]
      set ends [expr {$bterm eq "NULL" ? {} : [chain_ends [$bterm getNet] {scan_in}]}]
      if {[llength $ends] != 1 || [lindex $ends 0 0] ne "block"} {
        set ok 0
        continue
      }
      lassign [split [lindex $ends 0 1] /] inst pin
      lappend owner $inst
      if {$pin ne "scan_in\[$chain\]"} {
        set ok 0
      }
      set out [[[$block findInst $inst] findITerm "scan_out\[$chain\]"] getNet]
      set ends [chain_ends $out]
      if {[llength $ends] != 1 || [lindex $ends 0 1] ne "scan_out\[$port\]"} {
        set ok 0
      }
    }
    set owner [lsort -unique $owner]
    set ok [expr {$ok && [llength $owner] == 1 && $owner ni $owners}]
    lappend owners $owner
    verdict scan/slice$slice $ok "chains [expr {$scan_chains_each * ($slice + 1)}] to \
      [expr {$scan_chains_each * ($slice + 2) - 1}] pass through [expr {$owner eq {} ? "no slice" : $owner}]"
  }
}

if {[catch {
  if {$level eq "rst_slice"} {
    check_slice
  } else {
    check_unit
  }
} message]} {
  verdict run 0 "the check stopped: $message"
}
finish
