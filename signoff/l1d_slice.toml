include = "signoff/l1d_slice.limits.toml"
design = "designs/l1d_slice.json"

[files]
synth = "build/l1d_slice/synth/l1d_slice.v"
def = "build/l1d_slice/final/l1d_slice.def"
gds = "build/l1d_slice/final/l1d_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_slice_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/l1d_sim_pkg.sv", "sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow after synthesis"
