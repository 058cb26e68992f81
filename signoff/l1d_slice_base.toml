include = "signoff/l1d_slice.limits.toml"
design = "designs/l1d_slice_base.json"

# the slice of the 1.0 GHz product: release 1.2's slice with the port faults' mend, laid out with spare
# cells (Trentonite-L1D specification, section Spare cells)

[files]
synth = "build/l1d_slice_base/synth/l1d_slice.v"
def = "build/l1d_slice_base/final/l1d_slice.def"
gds = "build/l1d_slice_base/final/l1d_slice.gds"

# the area target of release 1.1, spares included, and the cell power without macros, which the block's
# power bar counts eight times (make block-power)
[[goal]]
figure = "placed_cells"
max = 16000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"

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

# the slice's own port budgets, derived from the top's links (constraints/l1d_slice_budgets.rst)
[[timing.port]]
name = ["req_valid", "req_op", "req_addr*", "req_wdata*", "req_mask*", "req_port*", "req_tag*"]
modes = ["func"]
input_ns = [0.020, 0.45]
against = "mean"

[[timing.port]]
name = ["rsp_credit", "mreq_credit", "cfg_enable", "rst_n"]
modes = ["func"]
input_ns = [0.035, 0.30]
against = "mean"

[[timing.port]]
name = ["fill_valid", "fill_id*", "fill_data*"]
modes = ["func"]
input_ns = [0.050, 0.30]
against = "mean"

[[timing.port]]
name = ["epoch_current*", "sweep_start", "sweep_half"]
modes = ["func"]
input_ns = [0.045, 0.30]
against = "mean"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.075, 0.30]
against = "mean"

[[timing.port]]
name = ["req_credit", "rsp_*", "mreq_*", "fill_credit", "sweep_done", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]
against = "mean"

[[timing.port]]
name = ["req_valid", "req_op", "req_addr*", "req_wdata*", "req_mask*", "req_port*", "req_tag*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
against = "mean"

[[timing.port]]
name = ["rsp_credit", "mreq_credit", "cfg_enable", "rst_n"]
modes = ["shift"]
input_ns = [0.035, 2.0]
against = "mean"

[[timing.port]]
name = ["fill_valid", "fill_id*", "fill_data*"]
modes = ["shift"]
input_ns = [0.050, 2.0]
against = "mean"

[[timing.port]]
name = ["epoch_current*", "sweep_start", "sweep_half"]
modes = ["shift"]
input_ns = [0.045, 2.0]
against = "mean"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.075, 2.0]
against = "mean"

[[timing.port]]
name = ["req_credit", "rsp_*", "mreq_*", "fill_credit", "sweep_done", "evt_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
