include = "signoff/l1d_slice_1100.limits.toml"
design = "designs/l1d_slice_1100.json"

# the 1.1 GHz speed grade of the slice: release 1.3's function with the port faults' mend at 909 ps in the
# 1.0 GHz slice's outline

[files]
synth = "build/l1d_slice_1100/synth/l1d_slice.v"
def = "build/l1d_slice_1100/final/l1d_slice.def"
gds = "build/l1d_slice_1100/final/l1d_slice.gds"

# the 1.0 GHz product's area target of release 1.1, and the cell power without macros, which the grade
# records beside the 1.0 GHz product's
[[goal]]
figure = "placed_cells"
max = 16000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"

[[mode]]
name = "func"
sdc = ["constraints/l1d_slice_1100_func.sdc"]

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

# the slice's own port budgets by bus, those of constraints/l1d_slice_1100_func.sdc, derived from the
# grade's placed top (constraints/l1d_slice_budgets.rst, section The 1.1 GHz grade)
[[timing.port]]
name = ["req_valid*"]
modes = ["func"]
input_ns = [0.020, 0.530]
against = "mean"

[[timing.port]]
name = ["req_op*"]
modes = ["func"]
input_ns = [0.020, 0.670]
against = "mean"

[[timing.port]]
name = ["req_addr*"]
modes = ["func"]
input_ns = [0.020, 0.635]
against = "mean"

[[timing.port]]
name = ["req_wdata*"]
modes = ["func"]
input_ns = [0.020, 0.640]
against = "mean"

[[timing.port]]
name = ["req_mask*"]
modes = ["func"]
input_ns = [0.020, 0.635]
against = "mean"

[[timing.port]]
name = ["req_port*"]
modes = ["func"]
input_ns = [0.020, 0.560]
against = "mean"

[[timing.port]]
name = ["req_tag*"]
modes = ["func"]
input_ns = [0.020, 0.655]
against = "mean"

[[timing.port]]
name = ["rsp_credit*"]
modes = ["func"]
input_ns = [0.035, 0.460]
against = "mean"

[[timing.port]]
name = ["mreq_credit*"]
modes = ["func"]
input_ns = [0.035, 0.505]
against = "mean"

[[timing.port]]
name = ["fill_valid*"]
modes = ["func"]
input_ns = [0.050, 0.390]
against = "mean"

[[timing.port]]
name = ["fill_id*"]
modes = ["func"]
input_ns = [0.050, 0.575]
against = "mean"

[[timing.port]]
name = ["fill_data*"]
modes = ["func"]
input_ns = [0.050, 0.590]
against = "mean"

[[timing.port]]
name = ["epoch_current*"]
modes = ["func"]
input_ns = [0.045, 0.400]
against = "mean"

[[timing.port]]
name = ["sweep_start*"]
modes = ["func"]
input_ns = [0.045, 0.490]
against = "mean"

[[timing.port]]
name = ["sweep_half*"]
modes = ["func"]
input_ns = [0.045, 0.575]
against = "mean"

[[timing.port]]
name = ["cfg_enable*"]
modes = ["func"]
input_ns = [0.035, 0.665]
against = "mean"

[[timing.port]]
name = ["rst_n*"]
modes = ["func"]
input_ns = [0.035, 0.330]
against = "mean"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.075, 0.30]
against = "mean"

[[timing.port]]
name = ["req_credit*"]
modes = ["func"]
output_ns = [0.0, 0.615]
against = "mean"

[[timing.port]]
name = ["rsp_valid*"]
modes = ["func"]
output_ns = [0.0, 0.570]
against = "mean"

[[timing.port]]
name = ["rsp_port*"]
modes = ["func"]
output_ns = [0.0, 0.445]
against = "mean"

[[timing.port]]
name = ["rsp_tag*"]
modes = ["func"]
output_ns = [0.0, 0.505]
against = "mean"

[[timing.port]]
name = ["rsp_data*"]
modes = ["func"]
output_ns = [0.0, 0.505]
against = "mean"

[[timing.port]]
name = ["mreq_valid*"]
modes = ["func"]
output_ns = [0.0, 0.575]
against = "mean"

[[timing.port]]
name = ["mreq_write*"]
modes = ["func"]
output_ns = [0.0, 0.465]
against = "mean"

[[timing.port]]
name = ["mreq_addr*"]
modes = ["func"]
output_ns = [0.0, 0.460]
against = "mean"

[[timing.port]]
name = ["mreq_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.475]
against = "mean"

[[timing.port]]
name = ["mreq_mask*"]
modes = ["func"]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = ["mreq_id*"]
modes = ["func"]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = ["fill_credit*"]
modes = ["func"]
output_ns = [0.0, 0.555]
against = "mean"

[[timing.port]]
name = ["sweep_done*"]
modes = ["func"]
output_ns = [0.0, 0.630]
against = "mean"

[[timing.port]]
name = ["evt_hit*"]
modes = ["func"]
output_ns = [0.0, 0.530]
against = "mean"

[[timing.port]]
name = ["evt_miss*"]
modes = ["func"]
output_ns = [0.0, 0.560]
against = "mean"

[[timing.port]]
name = ["scan_out*"]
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
