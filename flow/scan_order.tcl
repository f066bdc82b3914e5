source [file join [file dirname [info script]] load.tcl]
read_db $build/final.odb
set block [ord::get_db_block]

# CHAIN ENDS
# From a net, the scan path runs through buffers and inverters to exactly one end: a scan flop's SI, a scan
# output port, or at the top a slice's scan input. Repair may have put buffers on it, or on a flop's output
# that also feeds logic, so every branch through such cells is followed and ends on other pins are ignored.
proc scan_successor {net inversions} {
  global scan_flop_pattern scan_in_port scan_out_port
  set start [$net getName]
  set ends {}
  set queue [list [list $net $inversions]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*\\\]" [$bterm getName]]} {
        lappend ends [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock] && [string match "$scan_in_port\\\[*\\\]" $pin]} {
        lappend ends [list block $iterm $inversions]
      } elseif {[string match $scan_flop_pattern $master] && $pin eq "SI"} {
        lappend ends [list flop $inst $inversions]
      } elseif {[string match *BUF* $master] || [string match HB* $master] || [string match *INV* $master]} {
        set step [string match *INV* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  if {[llength $ends] != 1} {
    error "scan order: [llength $ends] scan ends after net $start"
  }
  return [lindex $ends 0]
}

proc plain {name} {
  string map {\\ {}} $name
}

# SLICE CHAINS
# At the top each slice's chains are taken from the slice's own order, which lists a flop's inversion from the
# slice's scan input and closes each chain with the inversion at its scan output.
set block_chains [dict create]
set block_ends [dict create]
if {[info exists ::env(SCAN_BLOCK_ORDER)]} {
  set text [open $::env(SCAN_BLOCK_ORDER)]
  foreach line [split [read $text] \n] {
    if {[regexp {^# end chain (\d+) \S+ flops (\d+) inverted ([01])$} $line -> chain count inverted]} {
      dict set block_ends $chain [list $count $inverted]
    } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position inst inverted]} {
      if {$position != ([dict exists $block_chains $chain] ? [llength [dict get $block_chains $chain]] : 0)} {
        error "scan order: position $position out of order in $::env(SCAN_BLOCK_ORDER): $line"
      }
      dict lappend block_chains $chain [list $inst $inverted]
    } elseif {$line ne "" && ![string match #* $line]} {
      error "scan order: unparsed line in $::env(SCAN_BLOCK_ORDER): $line"
    }
  }
  close $text
  dict for {chain members} $block_chains {
    if {![dict exists $block_ends $chain] || [lindex [dict get $block_ends $chain] 0] != [llength $members]} {
      error "scan order: slice chain $chain has [llength $members] flops and no matching end line"
    }
  }
}

# TRACE
set ports [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" $name -> chain]} {set chain} else {continue}
}]
if {[llength $ports] == 0} {
  error "scan order: no port $scan_in_port"
}
set lines {}
set own {}
set ends {}
set seen [dict create]
foreach chain [lsort -integer $ports] {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan order: $scan_in_port\[$chain\] drives no net"
  }
  set position 0
  set inversions 0
  set slices {}
  while 1 {
    lassign [scan_successor $net $inversions] kind object inversions
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]]} {
        error "scan order: chain $chain reaches [$object getName] a second time"
      }
      dict set seen [$object getName] 1
      incr inversions
      lappend lines "$chain $position [plain [$object getName]] [expr {$inversions % 2}]"
      lappend own [lindex $lines end]
      incr position
      set net [[$object findITerm QN] getNet]
    } else {
      set slice [plain [[$object getInst] getName]]
      regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> slice_chain
      if {![dict exists $block_chains $slice_chain]} {
        error "scan order: chain $chain enters $slice at scan input $slice_chain, and no slice order was given"
      }
      foreach member [dict get $block_chains $slice_chain] {
        lassign $member inst inverted
        lappend lines "$chain $position $slice/$inst [expr {($inversions + $inverted) % 2}]"
        incr position
      }
      incr inversions [lindex [dict get $block_ends $slice_chain] 1]
      lappend slices "$slice $scan_in_port\[$slice_chain\]"
      set net [[[$object getInst] findITerm "$scan_out_port\[$slice_chain\]"] getNet]
    }
    if {$net eq "NULL"} {
      error "scan order: chain $chain stops after position [expr {$position - 1}]"
    }
  }
  if {[$object getName] ne "$scan_out_port\[$chain\]"} {
    error "scan order: chain $chain ends at [$object getName]"
  }
  lappend ends "# end chain $chain [$object getName] flops $position inverted [expr {$inversions % 2}]"
  foreach slice $slices {
    lappend ends "# chain $chain runs through $slice"
  }
  puts "scan order: chain $chain has $position flops, scan output inverted [expr {$inversions % 2}]"
}

# STITCH ORDER
# The order that placement stitched must have survived routing, flop for flop and with the same inversions.
if {[info exists ::env(SCAN_STITCH_ORDER)]} {
  set text [open $::env(SCAN_STITCH_ORDER)]
  set stitched [lmap line [split [read $text] \n] {
    if {$line eq "" || [string match #* $line]} {continue}
    plain $line
  }]
  close $text
  if {$own ne $stitched} {
    set index 0
    while {[lindex $own $index] eq [lindex $stitched $index]} {
      incr index
    }
    error "scan order: routed chains differ from $::env(SCAN_STITCH_ORDER) at entry $index:\
      '[lindex $own $index]' against '[lindex $stitched $index]'"
  }
  puts "scan order: [llength $own] entries equal the stitched order"
}

# RESULTS
set output [open $::env(SCAN_ORDER_OUT) w]
puts $output "# $design: chain position instance inverted, in shift order from scan_in\[chain\]"
puts $output "# Traced on the routed database. inverted is 1 where the flop's QN shows the chain's scan input inverted."
if {[dict size $block_chains] > 0} {
  puts $output "# A slice flop is named slice instance/flop. Instance names are given without escapes."
} else {
  puts $output "# Instance names are given without escapes."
}
puts $output [join $lines \n]
puts $output [join $ends \n]
close $output
