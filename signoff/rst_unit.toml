include = "signoff/rst_unit.limits.toml"
design = "designs/rst_unit.json"

[files]
synth = "build/rst_unit/synth/rst_unit.v"
def = "build/rst_unit/final.def"
gds = "build/rst_unit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rst_unit.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rst_unit.sdc"]
vars = { SDC_MODE = "shift" }

# SLICE
# The hardened slice, placed SLICES times. Its views are written by the slice's flow, one corner a session.
[[macro]]
name = "rst_slice"
lef = "build/rst_slice/abstract/rst_slice.lef"
gds = "build/rst_slice/final.gds"
lib = { slow = "build/rst_slice/abstract/rst_slice_ss.lib", typical = "build/rst_slice/abstract/rst_slice_tt.lib", fast = "build/rst_slice/abstract/rst_slice_ff.lib" }

# MEMORIES
# They sit inside the slices. The kit's behavioural models are wrong for use, so the project's own stand in.
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement"

[power]
mode = "func"
