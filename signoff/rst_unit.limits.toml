# rst_unit: the assembled shear transform unit, top logic and SLICES hardened slices

kind = "block"
kit = "asap7"
cells = 34000                  # the top's own cells: twice the estimate of 17,000

[limits]
ir_drop_pct = 1.5              # the top's share of 3% a rail; each slice has the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "mreq_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "vertices_per_slice_cycle"
value = "bench_vertices_per_cycle / bench_slices"
min = 1.0

# The unit outline built on that slice outline with channels of at most 12 um: 608.742 x 299.700 um, about 2:1.
[[goal]]
figure = "die_area_um2"
max = 182700
