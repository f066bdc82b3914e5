set level $::env(CHECK_LEVEL)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set netlists $::env(CHECK_NETLISTS)
set top_spef $::env(CHECK_SPEF)
set slice_spefs $::env(CHECK_SLICE_SPEFS)

# TARGETS
set period 909
set slice_latency_limit 350
set unit_latency_limit 595
set level_skew_limit 80
set flat_skew_limit 100

set failures {}
set figures {}

proc fail {reason} {
  global failures
  lappend failures $reason
  puts "FAIL $reason"
}

proc finish {} {
  global failures level
  if {[llength $failures] > 0} {
    puts "CHECK FAIL clocks $level [join $failures {; }]"
    exit 1
  }
  global figures
  puts "CHECK PASS clocks $level [join $figures {, }]"
  exit 0
}

# DESIGN
# The corner of LIB_FILES (the slow one unless CHECK_CORNER names another), with the clock defined here alone:
# an ideal edge at the clk port, propagated.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level
set_cmd_units -time ps
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins and every clock pin of a memory. Clock gates are no sinks, but feed some.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter is_memory] -filter is_clock] {
  dict set sinks [get_full_name $pin] $pin
}
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
set gate_pins [get_pins -quiet -of_objects $gates -filter {direction == input && is_clock}]
puts "corner $corner: [dict size $sinks] sinks, [llength $gate_pins] clock gates"
if {[dict size $sinks] == 0} {
  fail "no register or memory clock pins"
  finish
}

# TREE
# Without a tree some clock pin hangs on a net that no cell drives, straight from a port or a slice pin.
proc cell_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter {direction == output && is_hierarchical == 0}]
}

set untreed 0
set example ""
foreach pin [concat [dict values $sinks] $gate_pins] {
  if {[cell_driver $pin] eq ""} {
    incr untreed
    set example [get_full_name $pin]
  }
}
set slices [get_cells -quiet -filter {ref_name == rst_slice}]
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/clk]
  if {[cell_driver $pin] eq ""} {
    incr untreed
    set example [get_full_name $pin]
  }
}
if {$untreed > 0} {
  fail "no clock tree: $untreed clock pins driven by no cell, such as $example"
  finish
}

# PARASITICS
# The top's own parasitics, then each slice's under its instance name.
if {![file exists $top_spef]} {
  fail "no parasitics $top_spef"
  finish
}
read_spef $top_spef
set slice_names [lmap slice $slices {get_full_name $slice}]
dict for {instance spef} $slice_spefs {
  if {$instance ni $slice_names} {
    fail "no slice instance $instance"
  } elseif {![file exists $spef]} {
    fail "no parasitics $spef for $instance"
  } else {
    read_spef -path $instance $spef
  }
}
foreach instance $slice_names {
  if {![dict exists $slice_spefs $instance]} {
    fail "no parasitics given for $instance"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Every net of the tree, from the sinks back to the port, must carry parasitics, or a stale or partial SPEF
# would read as short wires.
set tree_drivers [dict create]
set queue [concat [dict values $sinks] $gate_pins [lmap slice $slices {get_pins [get_full_name $slice]/clk}]]
while {[llength $queue] > 0} {
  set pin [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach driver [cell_driver $pin] {
    set driver_name [get_full_name $driver]
    if {[dict exists $tree_drivers $driver_name]} {
      continue
    }
    dict set tree_drivers $driver_name 1
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter {direction == input && is_clock}]
    lappend queue {*}$inputs
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare [lmap line [split $annotation \n] {
  set line [string map {\\ {}} [string trim $line]]
  if {[dict exists $tree_drivers $line]} {set line} else {continue}
}]
puts "[dict size $tree_drivers] clock tree drivers, [llength $bare] of them without parasitics"
if {[llength $bare] > 0} {
  fail "[llength $bare] clock nets without parasitics, such as the one driven by [lindex $bare 0]"
  finish
}

# ARRIVALS
# Early and late rising arrival at each sink, in picoseconds from the clk port. Skew is the latest late arrival
# less the earliest early one, as the latency report counts it. The report also runs the timing, which the
# arrival queries need first.
report_clock_latency -digits 1
set arrivals [dict create]
foreach {name pin} $sinks {
  set pair [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  foreach arrival $pair {
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      fail "no clock arrival at $name"
      finish
    }
  }
  dict set arrivals $name $pair
}

proc spread {names} {
  global arrivals
  set early [lmap name $names {lindex [dict get $arrivals $name] 0}]
  set late [lmap name $names {lindex [dict get $arrivals $name] 1}]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc judge {label value limit} {
  global figures corner
  lappend figures [format "%s %s %.1f ps (limit %d)" $corner $label $value $limit]
  if {$value > $limit} {
    fail [format "%s %.1f ps over %d ps" $label $value $limit]
  }
}

# One line of figures for each group, for the hand-off's clock report: sinks, earliest and latest arrival
# from the unit's clk, the same from the slice's own clk pin (".." at the top), and skew.
proc row {group sinks early late own_early own_late} {
  global corner
  set own [expr {$own_early eq ".." ? ".. .." : [format "%.1f %.1f" $own_early $own_late]}]
  puts [format "CLOCK ROW %s %s %d %.1f %.1f %s %.1f" $corner $group $sinks $early $late $own [expr {$late - $early}]]
}

# LEVELS
if {$level eq "rst_slice"} {
  lassign [spread [dict keys $arrivals]] early late
  puts [format "rst_slice: %d sinks, insertion delay %.1f to %.1f ps from clk, skew %.1f ps" \
    [dict size $arrivals] $early $late [expr {$late - $early}]]
  row rst_slice [dict size $arrivals] $early $late $early $late
  judge "slice insertion delay" $late $slice_latency_limit
  judge "slice skew" [expr {$late - $early}] $level_skew_limit
  finish
}

# The slice's own insertion delay counts from the driver of the top's net into its clk pin, so the top's
# last wire counts against the slice. The earliest counts from that driver's early arrival, the latest from its
# late one.
set groups [dict create]
foreach name [dict keys $arrivals] {
  set owner [lindex [split $name /] 0]
  dict lappend groups [expr {$owner in $slice_names ? $owner : "top"}] $name
}
foreach slice $slice_names {
  if {![dict exists $groups $slice]} {
    fail "no register or memory clock pins in $slice"
    continue
  }
  set members [dict get $groups $slice]
  lassign [spread $members] early late
  set driver [cell_driver [get_pins $slice/clk]]
  set entry_early [get_property $driver arrival_min_rise]
  set entry_late [get_property $driver arrival_max_rise]
  foreach arrival [list $entry_early $entry_late] {
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6} {
      fail "no clock arrival at [get_full_name $driver], which drives $slice/clk"
      finish
    }
  }
  puts [format "%s: %d sinks, %.1f to %.1f ps from the unit's clk, %.1f to %.1f ps from its clk pin, skew %.1f ps" \
    $slice [llength $members] $early $late [expr {$early - $entry_early}] [expr {$late - $entry_late}] \
    [expr {$late - $early}]]
  row $slice [llength $members] $early $late [expr {$early - $entry_early}] [expr {$late - $entry_late}]
  judge "$slice insertion delay" [expr {$late - $entry_late}] $slice_latency_limit
  judge "$slice skew" [expr {$late - $early}] $level_skew_limit
}
if {![dict exists $groups top]} {
  fail "no register or memory clock pins in the top"
  finish
}
set top_sinks [dict get $groups top]
lassign [spread $top_sinks] early late
puts [format "top: %d sinks, %.1f to %.1f ps, skew %.1f ps" [llength $top_sinks] $early $late [expr {$late - $early}]]
row top [llength $top_sinks] $early $late .. ..
judge "top skew" [expr {$late - $early}] $level_skew_limit
lassign [spread [dict keys $arrivals]] early late
puts [format "flat: %d sinks, insertion delay %.1f to %.1f ps from the unit's clk, skew %.1f ps" \
  [dict size $arrivals] $early $late [expr {$late - $early}]]
row flat [dict size $arrivals] $early $late .. ..
judge "flat insertion delay" $late $unit_latency_limit
judge "flat skew" [expr {$late - $early}] $flat_skew_limit
finish
