source [file join [file dirname [info script]] load.tcl]
read_db $build/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# Each chain takes an upright stripe of the core with an equal share of the flops, runs north through
# the west half of its stripe and back south through the east half, so that both ends lie near the
# scan pins on the interface edge. Within a half it snakes across bands of the given height.
proc snake {members band north} {
  set rows [dict create]
  foreach member $members {
    dict lappend rows [expr {int(floor([lindex $member 2] / $band))}] $member
  }
  set order {}
  set bands [lsort -integer [dict keys $rows]]
  if {!$north} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach key $bands {
    set sorted [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $order
}

set by_x [lsort -real -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set stripe [lrange $by_x $start [expr {$end - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [snake [lrange $stripe 0 [expr {$half - 1}]] $scan_band 1]
  lappend order {*}[snake [lrange $stripe $half end] $scan_band 0]
  lappend chains $order
  set start $end
}

# STITCH
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Logic that drove a scan output before stitching (the RTL ties it low) goes once nothing reads it.
proc remove_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [llength [$net getBTerms]] > 0} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Placement may have buffered the scan enable, so its tree is traced back to the port through
# buffers and pairs of inverters.
proc from_port {net port} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[lsearch [$net getBTerms] $port] >= 0} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    switch -glob [[$driver getMaster] getName] {
      *BUF* {}
      *INV* {incr inversions}
      default {return 0}
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set buffer_master [$db findMaster $scan_out_buffer]
set enable_port [$block findBTerm $scan_enable_port]
set report [open $build/scan_chains.txt w]
puts $report "# chain position instance inverted (instance names as in the netlist, without escapes)"
puts $report "# Each scan flop loads the complement of its scan input and shows it on QN, so the value on QN of the"
puts $report "# flop at position p is the scan input inverted p+1 times; inverted is 1 where that count is odd."
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  set position 0
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    if {![from_port [[$inst findITerm SE] getNet] $enable_port]} {
      error "scan stitch: [$inst getName] has no scan enable"
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
    set net [output_net $block $inst QN]
    incr position
  }

  # The last flop drives the scan output straight where its net has no port yet; the port gets its
  # buffer with the others before repair.
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$net getBTerms]] == 0} {
    $scan_out connect $net
  } else {
    set out_net [odb::dbNet_create $block "${scan_out_port}_stitched_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex [lindex $order end] 0] getLocation]
    $buffer setPlacementStatus PLACED
  }
  if {$old_net ne "NULL"} {
    remove_unread $old_net
  }
  set summary "chain $chain has [llength $order] flops, output inverted [expr {[llength $order] % 2}]"
  puts $report "# $summary"
  puts "scan stitch: $summary"
  incr chain
}
close $report
global_connect

# RESULTS
write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
