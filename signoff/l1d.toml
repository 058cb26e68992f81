include = "signoff/l1d.limits.toml"
design = "designs/l1d.json"
patience = 4

[files]
synth = "build/l1d/synth/l1d.v"
def = "build/l1d/final/l1d.def"
gds = "build/l1d/final/l1d.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

[[macro]]
name = "l1d_slice"
lef = "build/l1d_slice/abstract/l1d_slice.lef"
gds = "build/l1d_slice/final/l1d_slice.gds"
lib = { slow = "build/l1d_slice/abstract/l1d_slice_slow.lib", typical = "build/l1d_slice/abstract/l1d_slice_typical.lib", fast = "build/l1d_slice/abstract/l1d_slice_fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and synchronized in each domain that uses them"
