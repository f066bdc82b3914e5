# Commands of the layout tool that OpenROAD lacks, under the names that the flow's scripts use.

# The extraction rules for placement and repair estimates
proc read_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Setup and hold repair on the routed design, with extraction between rounds
proc repair_timing_on_routes {args} {
  repair_routed_timing {*}$args
}
