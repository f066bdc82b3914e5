# Sourced by the placement script after global placement, on the loaded block.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Only the top's own flops: the slices are blocks and keep their own chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
set count [llength $flops]
if {$count < 2 * $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# The top's scan pins are on the west edge, one pair at the height of each chain. Each chain takes a
# horizontal band with an equal share of the flops, runs east through the south half of its band and
# back west through the north half, snaking up and down columns of the given width on the way.
proc snake {members column eastward} {
  set columns [dict create]
  foreach member $members {
    dict lappend columns [expr {int(floor([lindex $member 1] / $column))}] $member
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no port $scan_in_port\[$chain\]"
  }
  lappend pins [list $chain [expr {double([[$scan_in getBBox] yCenter]) / $dbu}]]
}
set pins [lsort -real -index 1 $pins]

set by_y [lsort -real -index 2 $flops]
set chains [dict create]
set start 0
for {set band 0} {$band < $scan_chains} {incr band} {
  set end [expr {($band + 1) * $count / $scan_chains}]
  set members [lrange $by_y $start [expr {$end - 1}]]
  set half [expr {[llength $members] / 2}]
  set order [snake [lrange $members 0 [expr {$half - 1}]] $scan_column 1]
  lappend order {*}[snake [lrange $members $half end] $scan_column 0]
  dict set chains [lindex $pins $band 0] $order
  set start $end
}

# STITCH
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low, and that tie goes once the port is taken over.
proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match TIE* [$master getName]]} {
      error "scan stitch: [$net getName] is driven by [[$iterm getInst] getName], not a tie cell"
    }
  }
  set ties [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
}

# Placement may have buffered the scan enable, with buffers or pairs of inverters, so each flop's enable
# is traced back to the port.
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
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set enable_port [$block findBTerm $scan_enable_port]
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build/scan_chains.txt w]
puts $report "# chain position instance inverted"
puts $report "# Each scan flop shows the complement of its scan input on QN, so the flop at position p holds the"
puts $report "# chain's scan input inverted p+1 times; inverted is 1 where that count is odd."
dict for {chain order} $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  if {[llength [$net getITerms]] > 0} {
    error "scan stitch: $scan_in_port\[$chain\] already drives [llength [$net getITerms]] pins"
  }
  set position 0
  foreach member $order {
    set inst [lindex $member 0]
    if {![from_port [[$inst findITerm SE] getNet] $enable_port]} {
      error "scan stitch: [$inst getName] has no scan enable"
    }
    [$inst findITerm SI] connect $net
    puts $report "$chain $position [$inst getName] [expr {($position + 1) % 2}]"
    set net [output_net $inst QN]
    incr position
  }

  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_tie $old_net
  }
  set out_net [odb::dbNet_create $block "${scan_out_port}_chain_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set pin_box [$scan_out getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain has [llength $order] flops, output inverted [expr {[llength $order] % 2}]"
}
close $report
global_connect
