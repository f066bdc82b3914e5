# The result, miss, dispatch and fill buses run between the slices' pins and the strips, and across the fronts of
# other slices. Each segment of such a bus that leaves the front of the slice that it serves goes on the upper
# layers over the slices, and the drops to the pins stay on the lower layers in the central channel.

# COLUMNS
# A column is the x range of the slices above one another, widened to the middle of the channels beside it. A
# point west of every column is column -1, and one east of every column is the last column plus one.
proc slice_columns {slices} {
  set ranges {}
  foreach inst $slices {
    set box [$inst getBBox]
    set range [list [$box xMin] [$box xMax]]
    if {[lsearch -exact $ranges $range] < 0} {
      lappend ranges $range
    }
  }
  set ranges [lsort -integer -index 0 $ranges]
  set bounds [list [lindex $ranges 0 0]]
  for {set index 1} {$index < [llength $ranges]} {incr index} {
    lappend bounds [expr {([lindex $ranges $index-1 1] + [lindex $ranges $index 0]) / 2}]
  }
  lappend bounds [lindex $ranges end 1]
  return $bounds
}

proc column_of {bounds x} {
  set column -1
  foreach bound $bounds {
    if {$x < $bound} {
      return $column
    }
    incr column
  }
  return $column
}

# BUS SEGMENTS
# A bus is traced from the slices' pins through the top's buffers and inverters, so that it keeps its rule once
# repair has split it.
proc bus_segments {block slice_master pin_pattern} {
  set found [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp $pin_pattern [[$iterm getMTerm] getName]] && ![dict exists $found [$net getName]]} {
        dict set found [$net getName] $net
        lappend queue $net
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $found [$next getName]]} {
          dict set found [$next getName] $next
          lappend queue $next
        }
      }
    }
  }
  return [dict values $found]
}

# A segment crosses when a whole column lies between two of its pins.
proc crossing_bus_nets {block slice_master pin_pattern} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend slices $inst
    }
  }
  set bounds [slice_columns $slices]
  set crossing {}
  foreach net [bus_segments $block $slice_master $pin_pattern] {
    set columns {}
    foreach iterm [$net getITerms] {
      lappend columns [column_of $bounds [[$iterm getBBox] xCenter]]
    }
    foreach bterm [$net getBTerms] {
      lappend columns [column_of $bounds [[$bterm getBBox] xCenter]]
    }
    set columns [lsort -integer $columns]
    if {[lindex $columns end] - [lindex $columns 0] >= 2} {
      lappend crossing [get_nets [$net getName]]
    }
  }
  return $crossing
}
