# rst_slice: the hardened slice of the shear transform unit, one netlist placed SLICES times

kind = "block"
kit = "asap7"
cells = 52000                  # twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.5              # the slice's share of 3% a rail; the top has the other 1.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 1.2 }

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

# The outline that the specification's 52% slice utilization gives on the frozen RTL: 133.542 x 139.050 um.
[[goal]]
figure = "die_area_um2"
max = 18600
