source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/place.odb
read_sdc $::env(SDC_FILE)
set_slice_rc
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# MEMORY CLOCK PINS
# The tree builder clocks macros from a branch of their own, which lands them far from the registers that
# talk to them. Their clock pins leave the clock net here and are hung on the register tree below.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend memory_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
dict for {name pins} $memory_pins {
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] disconnect
  }
}
puts "cts: [dict size $memory_pins] memories taken off the clock net"

# CLOCK TREE
set max_skew 60
clock_tree_synthesis -max_skew $max_skew

# REGISTER TREE LEAVES
# Nets of the tree, from the clock port through its buffers and inverters, that drive register clock pins.
# Clock gates end the walk, so that no memory lands behind a gate.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# MEMORIES ON THE REGISTER TREE
# Each memory gets a copy of the leaf driver nearest to its clock pins, fed from that driver's own input, so
# that its clock arrives with the registers of that leaf.
set leaves [register_leaves $clock_net]
puts "cts: [llength $leaves] register leaves on the ungated tree"
set index 0
dict for {name pins} $memory_pins {
  set memory [$block findInst $name]
  set pin_box [[$memory findITerm [lindex $pins 0]] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set leaf_driver [$nearest getInst]
  set leaf_input ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
  [$buffer findITerm [[$nearest getMTerm] getName]] connect $net
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }

  # Beside the pins, outside the halo; detailed placement makes it legal.
  set memory_box [$memory getBBox]
  set offset [expr {int(($macro_halo + 1.0) * $dbu)}]
  if {$pin_x < [$memory_box xCenter]} {
    set x [expr {$pin_x - $offset - [[$leaf_driver getMaster] getWidth]}]
  } else {
    set x [expr {$pin_x + $offset}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s %s on a copy of %s, %.1f um from the pins" $name $pins [$leaf_driver getName] \
    [expr {double($nearest_distance) / $dbu}]]
  incr index
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_figures cts_tree

# TIMING REPAIR
# Hold keeps a margin, since the slice's hold reads a few picoseconds worse in flat timing at the top.
set hold_margin 10
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_stage_figures cts

# RESULTS
write_db $build/cts.odb
write_def $build/cts.def
