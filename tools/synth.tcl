# Run by tools.mk: gatesyn tools/synth.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, LVT first so that it gives the units and the flops, SLVT second, the macros' typical views last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# The ICG cells are barred from inference only; the clock gates instantiated in the RTL stay.
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESET)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay whatever their enable is.
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
