# Run by mk/unit.mk: gatesyn tools/synth_unit.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, LVT first so that it gives the units and the flops, SLVT second, then the slice's own
# view when its abstract has been written.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set partition [expr {[info exists ::env(SYNTH_PARTITION)] ? $::env(SYNTH_PARTITION) : ""}]
set partition_lib [expr {[info exists ::env(SYNTH_PARTITION_LIB)] ? $::env(SYNTH_PARTITION_LIB) : ""}]
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
# The slice is a hardened partition and stays one instance. The modules that layout places beside a
# slice are kept, and the flat netlist names every cell in them by their path, joined by dots.
if {$partition ne ""} {
  read_rtl -top $top -blackbox $partition {*}$::env(SYNTH_FILES)
} else {
  read_rtl -top $top {*}$::env(SYNTH_FILES)
}
set_flatten_separator .
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
if {$keep_modules ne ""} {
  set_keep_hierarchy $keep_modules
}
set_reset_inputs $::env(SYNTH_RESET)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output of the top gets a tie cell of its own.
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay whatever their enable is, and every slice_id strap keeps its own tie cell.
set kept {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]] || [string match TIE* [get_property $cell ref_name]]} {
    lappend kept $cell
  }
}
if {[llength $kept] > 0} {
  set_dont_touch $kept
}
puts "clock gates and tie cells kept: [llength $kept]"

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$top.v
