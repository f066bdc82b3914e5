name,figure,value
rst_slice,bench_cycles,6608
rst_slice,bench_slices,7
rst_slice,bench_vertices_per_cycle,7
rst_slice,cell_area_um2,5909.11
rst_slice,core_area_um2,17977.5
rst_slice,die_area_um2,18561.5
rst_slice,excepted_endpoints,0
rst_slice,exceptions,2
rst_slice,hold_slack_ns,0.006101
rst_slice,period_ns,0.909
rst_slice,power_mw,48.1028
rst_slice,setup_slack_ns,0.022032
rst_slice,synth_cells,28882
rst_slice,timed_endpoints,33196
rst_slice,wire_length_um,238755
rst_unit,bench_cycles,6608
rst_unit,bench_slices,7
rst_unit,bench_vertices_per_cycle,7
rst_unit,cell_area_um2,6149.23
rst_unit,core_area_um2,180081
rst_unit,die_area_um2,182035
rst_unit,excepted_endpoints,0
rst_unit,exceptions,2
rst_unit,hold_slack_ns,0.012842
rst_unit,period_ns,0.909
rst_unit,power_mw,355.383
rst_unit,setup_slack_ns,0.019473
rst_unit,synth_cells,28917
rst_unit,timed_endpoints,34284
rst_unit,vertices_per_slice_cycle,1
rst_unit,wire_length_um,969463
