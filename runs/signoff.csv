name,figure,value
rst_slice,bench_cycles,6600
rst_slice,bench_slices,7
rst_slice,bench_vertices_per_cycle,7
rst_slice,cell_area_um2,5871.37
rst_slice,core_area_um2,17984.9
rst_slice,die_area_um2,18569
rst_slice,excepted_endpoints,0
rst_slice,exceptions,2
rst_slice,hold_slack_ns,0.011074
rst_slice,period_ns,0.909
rst_slice,power_mw,48.1531
rst_slice,setup_slack_ns,0.027889
rst_slice,synth_cells,29107
rst_slice,timed_endpoints,33180
rst_slice,wire_length_um,239376
rst_unit,bench_cycles,6600
rst_unit,bench_slices,7
rst_unit,bench_vertices_per_cycle,7
rst_unit,cell_area_um2,6219.13
rst_unit,core_area_um2,180482
rst_unit,die_area_um2,182440
rst_unit,excepted_endpoints,0
rst_unit,exceptions,2
rst_unit,hold_slack_ns,0.012875
rst_unit,period_ns,0.909
rst_unit,power_mw,355.78
rst_unit,setup_slack_ns,0.028246
rst_unit,synth_cells,28891
rst_unit,timed_endpoints,34284
rst_unit,vertices_per_slice_cycle,1
rst_unit,wire_length_um,1.03352e+06
