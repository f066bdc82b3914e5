source [file join [file dirname [info script]] load.tcl]
set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
read_db $build/$stage.odb

# PARASITICS AND CLOCK
# From a routed level the views take its extracted wires and its built tree, so that every arc counts
# from the clk pin through the tree. Before the tree they are estimates with an ideal clock.
set tree_built [expr {$stage in {cts route final}}]
source $platform/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  if {$estimate_rules} {
    read_extraction_rules $platform/rcx_patterns.rules
  }
  estimate_parasitics -placement
}
# The port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build/$stage.spef]} {
  puts "abstract: $stage, corner $corner, extracted parasitics, clock tree [expr {$tree_built ? {propagated} : {ideal}}]"
} else {
  puts "abstract: $stage, corner $corner, placement estimates, clock tree [expr {$tree_built ? {propagated} : {ideal}}]"
}

# VIEWS
# The views go to ABSTRACT_DIR. One corner in each session, with the SDC's driving cells left out, so that
# neither the slow corner's clock-to-output nor the clock port's driver enters the other corners' arcs.
set abstract $::env(ABSTRACT_DIR)
file mkdir $abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $abstract/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}

# RESERVED TRACKS IN THE LEF
# The bloated layers block the whole outline, the reserved layer too, which would leave the chip no track over
# the unit. That layer's obstruction is written again as one rectangle over each run of free tracks, from the
# blockages that the routed level kept on the reserved ones. The rectangles count as wires of the layer's least
# width, because at their true width the spacing table would keep the chip's wires off the outer reserved tracks.
if {$corner eq "ss" && [info exists reserved_layer]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
  set half_width [expr {[$layer getWidth] / 2}]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set blocked [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box getDX] == [$layer getWidth]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set die [$block getDieArea]
  set rects {}
  set reserved 0
  set run_start ""
  foreach index [concat [lsearch -all $tracks *] end] {
    set free [expr {$index ne "end" && ![dict exists $blocked [lindex $tracks $index]]}]
    if {$index ne "end" && !$free} {
      incr reserved
    }
    if {$free && $run_start eq ""} {
      set run_start $index
    } elseif {!$free && $run_start ne ""} {
      set last [expr {$index eq "end" ? [llength $tracks] - 1 : $index - 1}]
      set lx [expr {$run_start == 0 ? [$die xMin] : [lindex $tracks $run_start] - $half_width}]
      set ux [expr {$index eq "end" ? [$die xMax] : [lindex $tracks $last] + $half_width}]
      lappend rects [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {double($lx) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($ux) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      set run_start ""
    }
  }
  if {$reserved == 0} {
    error "abstract: no blockage on a $reserved_layer track"
  }

  set text [open $abstract/$design.lef]
  set lines [split [read -nonewline $text] \n]
  close $text
  set start [lsearch -exact $lines "    LAYER $reserved_layer ;"]
  set obstructions [lsearch -exact $lines "  OBS"]
  if {$start < 0 || $obstructions < 0 || $obstructions > $start} {
    error "abstract: no $reserved_layer obstruction in $abstract/$design.lef"
  }
  set end [expr {$start + 1}]
  while {[string match "*RECT *" [lindex $lines $end]]} {
    incr end
  }
  set layer_rule [format "    LAYER %s DESIGNRULEWIDTH %.4f ;" $reserved_layer [expr {double([$layer getWidth]) / $dbu}]]
  set lines [lreplace $lines $start [expr {$end - 1}] $layer_rule {*}$rects]
  set text [open $abstract/$design.lef w]
  puts $text [join $lines \n]
  close $text
  puts [format "abstract: %d of %d %s tracks left free in the LEF, %d obstructions between them" $reserved \
    [llength $tracks] $reserved_layer [llength $rects]]
}

# CLOCK-PORT LATENCY
# The top balances its tree against the registers' arrival from the clk pin, which this corner reports.
with_output_to_variable latency {report_clock_latency -digits 1}
set report [open $abstract/${design}_$corner.latency.rpt w]
puts -nonewline $report $latency
close $report
puts $latency
