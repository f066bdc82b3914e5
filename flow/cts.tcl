source [file join [file dirname [info script]] load_corners.tcl]
read_db $build/place.odb
read_sdc $::env(SDC_FILE)
set_slice_rc
set_dont_use $::env(DONT_USE)

# CLOCK TREE
# One tree from the clk pin reaches every register, clock gate and memory clock pin. The memories stay on
# the clock net: this tree builder gives each memory clock pin a leaf of its own on the register trunk and
# lands it inside the registers' arrival window at both corners. Taken off the net and hung afterwards on
# copies of the nearest register leaves, they came up to 80 ps after the last register at SS with 244 ps
# of slew, since no net of the ungated tree passes within 39 um of a memory clock pin.
set max_skew 60
clock_tree_synthesis -max_skew $max_skew

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_figures cts_tree

# TIMING REPAIR
# Hold keeps a margin, since the slice's hold reads a few picoseconds worse in flat timing at the top.
# The kit's delay cells are barred with the other small cells, and are freed for hold repair alone: the scan
# paths and the registered inputs need over 5,000 delays, and with buffers alone the repair took 6,700.
set hold_margin 10
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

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
