# Commands of the layout tool that OpenROAD lacks, under the names that the flow's scripts use.

# The extraction rules for placement and repair estimates
proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Setup and hold repair on the routed design, with extraction between rounds. A level that keeps design repair off
# on global routes keeps it off here too: at the top it buffered 1,060 to 1,250 nets into or over the slices for
# sharper edges in every round, which cost 50 to 150 ps of setup, so each round was undone with its timing repair.
proc repair_timing_on_routes {args} {
  global route_repair_design
  if {!$route_repair_design} {
    lappend args -skip_design
  }
  repair_routed_timing {*}$args
}

# Routing layers for chosen nets, which estimates, repairs and the routers keep to; buffers that repair puts on
# such a net take them over. The command takes the nets as one list and drops further arguments without a
# message, so the hook reads back which nets carry the rule and stops when one of those given is missing.
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
  with_output_to_variable report {report_net_routing}
  set kept [dict create]
  foreach line [split $report \n] {
    if {[llength $line] >= 2 && [lindex $line 1] eq $layers} {
      dict set kept [lindex $line 0] 1
    }
  }
  set missing {}
  foreach net $nets {
    set name [get_full_name $net]
    if {![dict exists $kept $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "keep_nets_on_layers: [llength $missing] of [llength $nets] nets did not take $layers, first [lindex $missing 0]"
  }
  return [dict size $kept]
}

# Takes the layer rule off every net that carries one, and stops when one keeps it
proc free_nets_from_layers {} {
  with_output_to_variable report {report_net_routing}
  set names {}
  foreach line [split $report \n] {
    if {[llength $line] >= 2 && [regexp {^M[0-9]} [lindex $line 1]]} {
      lappend names [lindex $line 0]
    }
  }
  if {[llength $names] > 0} {
    set_net_routing -reset [get_nets $names]
  }
  with_output_to_variable report {report_net_routing}
  foreach line [split $report \n] {
    if {[llength $line] >= 2 && [regexp {^M[0-9]} [lindex $line 1]]} {
      error "free_nets_from_layers: [lindex $line 0] keeps [lindex $line 1]"
    }
  }
  return [llength $names]
}

# Timing and repair by the timing tables alone, as the sign-off timer reads them, without the layout tool's own
# allowance for crosstalk, for which it otherwise buffers every long net over a hardened block
proc time_by_tables {} {
  set_signoff_aim -placed
}
