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
# such a net take them over
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers {*}$nets
}

# Timing and repair by the timing tables alone, as the sign-off timer reads them, without the layout tool's own
# allowance for crosstalk, for which it otherwise buffers every long net over a hardened block
proc time_by_tables {} {
  set_signoff_aim -placed
}
