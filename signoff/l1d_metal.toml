include = "signoff/l1d.limits.toml"
design = "designs/l1d_metal.json"
patience = 4

# release 1.5: the counter hold as a metal-only change on the routed top of l1d_base, with the base's
# slice. make hold-source writes the patched RTL and bench under build/hold/source, and make -f
# tools/hold.mk final the layout. since release 1.6 lays out l1d_base from the mended sources, with the
# counter hold in its synthesis, this change runs only at commit 6a118a6.
[vars]
metal = "build/l1d_metal"
base = "build/l1d_base"
slice = "build/l1d_slice_base"

[files]
synth = "$metal/synth/l1d.v"
def = "$metal/final/l1d.def"
gds = "$metal/final/l1d.gds"

# the start is the base's routed top, which must match eco/hold/start.sha256. the change moves,
# resizes, adds and removes no cell, fill included, and routes on M2 to M6 alone, so that M7 to M9 and
# their cuts V6 to V8 keep the base's crossing wires, clock trunks and straps.
[frozen]
start = "$base/final/l1d.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "placed_cells"
max = 50000

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"

[[mode]]
name = "func"
sdc = ["constraints/l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

[[macro]]
name = "l1d_slice"
lef = "$slice/abstract/l1d_slice.lef"
gds = "$slice/final/l1d_slice.gds"
lib = { slow = "$slice/abstract/l1d_slice_slow.lib", typical = "$slice/abstract/l1d_slice_typical.lib", fast = "$slice/abstract/l1d_slice_fast.lib" }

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

# COUNTER_HOLD.HOLD is held by the spare flop that the mapping gives it and keeps that name
# (build/l1d_metal/map/hold_eco_report.txt, table New registers)
[[crossing]]
scheme = "synchroniser"
from = ["spare_ahb2_flop_0", "u_ahb_regs.acknowledge", "u_ahb_regs.ctrl_enable", "u_ahb_regs.request"]
reason = "the register read handshake (request and acknowledge, four-phase levels), CTRL.ENABLE and COUNTER_HOLD.HOLD each cross through a two-stage synchronizer, the last on two spare flops on clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.answer", "u_ahb_regs.answer_error"]
reason = "the core side holds the answer while acknowledge is high, and the fabric side takes it only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_select"]
reason = "the fabric side holds the register select while request is high, and the core side reads it only behind the synchronized request"


[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
  "lsu_req_addr[0]", "lsu_req_addr[1]", "lsu_req_addr[2]", "lsu_req_addr[3]", "lsu_req_addr[48]", "lsu_req_addr[49]", "lsu_req_addr[50]", "lsu_req_addr[51]", "lsu_req_addr[96]", "lsu_req_addr[97]", "lsu_req_addr[98]", "lsu_req_addr[99]", "lsu_req_addr[144]", "lsu_req_addr[145]", "lsu_req_addr[146]", "lsu_req_addr[147]"]
reason = "by the specification the AHB registers are words at haddr[11:2] and hsize is not checked, htrans[1] alone tells a transfer from idle, CTRL and COUNTER_HOLD hold only bit 0 of hwdata, and an LSU address names a 16-byte word whose bytes the mask selects, so bits [3:0] of each lane are never read"

# supply enters on M9 from bumps at a 50 um pitch for each rail, VDD at (25 + 50 i, 25 + 50 j) um and VSS
# at (50 + 50 i, 50 + 50 j) um, each under a 16 um pad. the pad size is this design's assumption, since the
# specification gives only the pitch. the sources are points on the M9 straps under each pad, four along
# each of its two straps; the two lists are the output of signoff/bump_sources.py. the slices' own drop
# (0.75 percent) comes on top of the top's share.
[power]
sources.VDD = [
  ["M9", 22.0, 19.0], ["M9", 22.0, 23.0], ["M9", 22.0, 27.0], ["M9", 22.0, 31.0], ["M9", 32.0, 19.0], ["M9", 32.0, 23.0], ["M9", 32.0, 27.0], ["M9", 32.0, 31.0],
  ["M9", 72.0, 19.0], ["M9", 72.0, 23.0], ["M9", 72.0, 27.0], ["M9", 72.0, 31.0], ["M9", 82.0, 19.0], ["M9", 82.0, 23.0], ["M9", 82.0, 27.0], ["M9", 82.0, 31.0],
  ["M9", 122.0, 19.0], ["M9", 122.0, 23.0], ["M9", 122.0, 27.0], ["M9", 122.0, 31.0], ["M9", 132.0, 19.0], ["M9", 132.0, 23.0], ["M9", 132.0, 27.0], ["M9", 132.0, 31.0],
  ["M9", 172.0, 19.0], ["M9", 172.0, 23.0], ["M9", 172.0, 27.0], ["M9", 172.0, 31.0], ["M9", 182.0, 19.0], ["M9", 182.0, 23.0], ["M9", 182.0, 27.0], ["M9", 182.0, 31.0],
  ["M9", 222.0, 19.0], ["M9", 222.0, 23.0], ["M9", 222.0, 27.0], ["M9", 222.0, 31.0], ["M9", 232.0, 19.0], ["M9", 232.0, 23.0], ["M9", 232.0, 27.0], ["M9", 232.0, 31.0],
  ["M9", 272.0, 19.0], ["M9", 272.0, 23.0], ["M9", 272.0, 27.0], ["M9", 272.0, 31.0], ["M9", 282.0, 19.0], ["M9", 282.0, 23.0], ["M9", 282.0, 27.0], ["M9", 282.0, 31.0],
  ["M9", 322.0, 19.0], ["M9", 322.0, 23.0], ["M9", 322.0, 27.0], ["M9", 322.0, 31.0], ["M9", 332.0, 19.0], ["M9", 332.0, 23.0], ["M9", 332.0, 27.0], ["M9", 332.0, 31.0],
  ["M9", 372.0, 19.0], ["M9", 372.0, 23.0], ["M9", 372.0, 27.0], ["M9", 372.0, 31.0], ["M9", 382.0, 19.0], ["M9", 382.0, 23.0], ["M9", 382.0, 27.0], ["M9", 382.0, 31.0],
  ["M9", 22.0, 69.0], ["M9", 22.0, 73.0], ["M9", 22.0, 77.0], ["M9", 22.0, 81.0], ["M9", 32.0, 69.0], ["M9", 32.0, 73.0], ["M9", 32.0, 77.0], ["M9", 32.0, 81.0],
  ["M9", 72.0, 69.0], ["M9", 72.0, 73.0], ["M9", 72.0, 77.0], ["M9", 72.0, 81.0], ["M9", 82.0, 69.0], ["M9", 82.0, 73.0], ["M9", 82.0, 77.0], ["M9", 82.0, 81.0],
  ["M9", 122.0, 69.0], ["M9", 122.0, 73.0], ["M9", 122.0, 77.0], ["M9", 122.0, 81.0], ["M9", 132.0, 69.0], ["M9", 132.0, 73.0], ["M9", 132.0, 77.0], ["M9", 132.0, 81.0],
  ["M9", 172.0, 69.0], ["M9", 172.0, 73.0], ["M9", 172.0, 77.0], ["M9", 172.0, 81.0], ["M9", 182.0, 69.0], ["M9", 182.0, 73.0], ["M9", 182.0, 77.0], ["M9", 182.0, 81.0],
  ["M9", 222.0, 69.0], ["M9", 222.0, 73.0], ["M9", 222.0, 77.0], ["M9", 222.0, 81.0], ["M9", 232.0, 69.0], ["M9", 232.0, 73.0], ["M9", 232.0, 77.0], ["M9", 232.0, 81.0],
  ["M9", 272.0, 69.0], ["M9", 272.0, 73.0], ["M9", 272.0, 77.0], ["M9", 272.0, 81.0], ["M9", 282.0, 69.0], ["M9", 282.0, 73.0], ["M9", 282.0, 77.0], ["M9", 282.0, 81.0],
  ["M9", 322.0, 69.0], ["M9", 322.0, 73.0], ["M9", 322.0, 77.0], ["M9", 322.0, 81.0], ["M9", 332.0, 69.0], ["M9", 332.0, 73.0], ["M9", 332.0, 77.0], ["M9", 332.0, 81.0],
  ["M9", 372.0, 69.0], ["M9", 372.0, 73.0], ["M9", 372.0, 77.0], ["M9", 372.0, 81.0], ["M9", 382.0, 69.0], ["M9", 382.0, 73.0], ["M9", 382.0, 77.0], ["M9", 382.0, 81.0],
  ["M9", 22.0, 119.0], ["M9", 22.0, 123.0], ["M9", 22.0, 127.0], ["M9", 22.0, 131.0], ["M9", 32.0, 119.0], ["M9", 32.0, 123.0], ["M9", 32.0, 127.0], ["M9", 32.0, 131.0],
  ["M9", 72.0, 119.0], ["M9", 72.0, 123.0], ["M9", 72.0, 127.0], ["M9", 72.0, 131.0], ["M9", 82.0, 119.0], ["M9", 82.0, 123.0], ["M9", 82.0, 127.0], ["M9", 82.0, 131.0],
  ["M9", 122.0, 119.0], ["M9", 122.0, 123.0], ["M9", 122.0, 127.0], ["M9", 122.0, 131.0], ["M9", 132.0, 119.0], ["M9", 132.0, 123.0], ["M9", 132.0, 127.0], ["M9", 132.0, 131.0],
  ["M9", 172.0, 119.0], ["M9", 172.0, 123.0], ["M9", 172.0, 127.0], ["M9", 172.0, 131.0], ["M9", 182.0, 119.0], ["M9", 182.0, 123.0], ["M9", 182.0, 127.0], ["M9", 182.0, 131.0],
  ["M9", 222.0, 119.0], ["M9", 222.0, 123.0], ["M9", 222.0, 127.0], ["M9", 222.0, 131.0], ["M9", 232.0, 119.0], ["M9", 232.0, 123.0], ["M9", 232.0, 127.0], ["M9", 232.0, 131.0],
  ["M9", 272.0, 119.0], ["M9", 272.0, 123.0], ["M9", 272.0, 127.0], ["M9", 272.0, 131.0], ["M9", 282.0, 119.0], ["M9", 282.0, 123.0], ["M9", 282.0, 127.0], ["M9", 282.0, 131.0],
  ["M9", 322.0, 119.0], ["M9", 322.0, 123.0], ["M9", 322.0, 127.0], ["M9", 322.0, 131.0], ["M9", 332.0, 119.0], ["M9", 332.0, 123.0], ["M9", 332.0, 127.0], ["M9", 332.0, 131.0],
  ["M9", 372.0, 119.0], ["M9", 372.0, 123.0], ["M9", 372.0, 127.0], ["M9", 372.0, 131.0], ["M9", 382.0, 119.0], ["M9", 382.0, 123.0], ["M9", 382.0, 127.0], ["M9", 382.0, 131.0],
  ["M9", 22.0, 169.0], ["M9", 22.0, 173.0], ["M9", 22.0, 177.0], ["M9", 22.0, 181.0], ["M9", 32.0, 169.0], ["M9", 32.0, 173.0], ["M9", 32.0, 177.0], ["M9", 32.0, 181.0],
  ["M9", 72.0, 169.0], ["M9", 72.0, 173.0], ["M9", 72.0, 177.0], ["M9", 72.0, 181.0], ["M9", 82.0, 169.0], ["M9", 82.0, 173.0], ["M9", 82.0, 177.0], ["M9", 82.0, 181.0],
  ["M9", 122.0, 169.0], ["M9", 122.0, 173.0], ["M9", 122.0, 177.0], ["M9", 122.0, 181.0], ["M9", 132.0, 169.0], ["M9", 132.0, 173.0], ["M9", 132.0, 177.0], ["M9", 132.0, 181.0],
  ["M9", 172.0, 169.0], ["M9", 172.0, 173.0], ["M9", 172.0, 177.0], ["M9", 172.0, 181.0], ["M9", 182.0, 169.0], ["M9", 182.0, 173.0], ["M9", 182.0, 177.0], ["M9", 182.0, 181.0],
  ["M9", 222.0, 169.0], ["M9", 222.0, 173.0], ["M9", 222.0, 177.0], ["M9", 222.0, 181.0], ["M9", 232.0, 169.0], ["M9", 232.0, 173.0], ["M9", 232.0, 177.0], ["M9", 232.0, 181.0],
  ["M9", 272.0, 169.0], ["M9", 272.0, 173.0], ["M9", 272.0, 177.0], ["M9", 272.0, 181.0], ["M9", 282.0, 169.0], ["M9", 282.0, 173.0], ["M9", 282.0, 177.0], ["M9", 282.0, 181.0],
  ["M9", 322.0, 169.0], ["M9", 322.0, 173.0], ["M9", 322.0, 177.0], ["M9", 322.0, 181.0], ["M9", 332.0, 169.0], ["M9", 332.0, 173.0], ["M9", 332.0, 177.0], ["M9", 332.0, 181.0],
  ["M9", 372.0, 169.0], ["M9", 372.0, 173.0], ["M9", 372.0, 177.0], ["M9", 372.0, 181.0], ["M9", 382.0, 169.0], ["M9", 382.0, 173.0], ["M9", 382.0, 177.0], ["M9", 382.0, 181.0],
  ["M9", 22.0, 219.0], ["M9", 22.0, 223.0], ["M9", 22.0, 227.0], ["M9", 22.0, 231.0], ["M9", 32.0, 219.0], ["M9", 32.0, 223.0], ["M9", 32.0, 227.0], ["M9", 32.0, 231.0],
  ["M9", 72.0, 219.0], ["M9", 72.0, 223.0], ["M9", 72.0, 227.0], ["M9", 72.0, 231.0], ["M9", 82.0, 219.0], ["M9", 82.0, 223.0], ["M9", 82.0, 227.0], ["M9", 82.0, 231.0],
  ["M9", 122.0, 219.0], ["M9", 122.0, 223.0], ["M9", 122.0, 227.0], ["M9", 122.0, 231.0], ["M9", 132.0, 219.0], ["M9", 132.0, 223.0], ["M9", 132.0, 227.0], ["M9", 132.0, 231.0],
  ["M9", 172.0, 219.0], ["M9", 172.0, 223.0], ["M9", 172.0, 227.0], ["M9", 172.0, 231.0], ["M9", 182.0, 219.0], ["M9", 182.0, 223.0], ["M9", 182.0, 227.0], ["M9", 182.0, 231.0],
  ["M9", 222.0, 219.0], ["M9", 222.0, 223.0], ["M9", 222.0, 227.0], ["M9", 222.0, 231.0], ["M9", 232.0, 219.0], ["M9", 232.0, 223.0], ["M9", 232.0, 227.0], ["M9", 232.0, 231.0],
  ["M9", 272.0, 219.0], ["M9", 272.0, 223.0], ["M9", 272.0, 227.0], ["M9", 272.0, 231.0], ["M9", 282.0, 219.0], ["M9", 282.0, 223.0], ["M9", 282.0, 227.0], ["M9", 282.0, 231.0],
  ["M9", 322.0, 219.0], ["M9", 322.0, 223.0], ["M9", 322.0, 227.0], ["M9", 322.0, 231.0], ["M9", 332.0, 219.0], ["M9", 332.0, 223.0], ["M9", 332.0, 227.0], ["M9", 332.0, 231.0],
  ["M9", 372.0, 219.0], ["M9", 372.0, 223.0], ["M9", 372.0, 227.0], ["M9", 372.0, 231.0], ["M9", 382.0, 219.0], ["M9", 382.0, 223.0], ["M9", 382.0, 227.0], ["M9", 382.0, 231.0],
  ["M9", 22.0, 269.0], ["M9", 22.0, 273.0], ["M9", 22.0, 277.0], ["M9", 22.0, 281.0], ["M9", 32.0, 269.0], ["M9", 32.0, 273.0], ["M9", 32.0, 277.0], ["M9", 32.0, 281.0],
  ["M9", 72.0, 269.0], ["M9", 72.0, 273.0], ["M9", 72.0, 277.0], ["M9", 72.0, 281.0], ["M9", 82.0, 269.0], ["M9", 82.0, 273.0], ["M9", 82.0, 277.0], ["M9", 82.0, 281.0],
  ["M9", 122.0, 269.0], ["M9", 122.0, 273.0], ["M9", 122.0, 277.0], ["M9", 122.0, 281.0], ["M9", 132.0, 269.0], ["M9", 132.0, 273.0], ["M9", 132.0, 277.0], ["M9", 132.0, 281.0],
  ["M9", 172.0, 269.0], ["M9", 172.0, 273.0], ["M9", 172.0, 277.0], ["M9", 172.0, 281.0], ["M9", 182.0, 269.0], ["M9", 182.0, 273.0], ["M9", 182.0, 277.0], ["M9", 182.0, 281.0],
  ["M9", 222.0, 269.0], ["M9", 222.0, 273.0], ["M9", 222.0, 277.0], ["M9", 222.0, 281.0], ["M9", 232.0, 269.0], ["M9", 232.0, 273.0], ["M9", 232.0, 277.0], ["M9", 232.0, 281.0],
  ["M9", 272.0, 269.0], ["M9", 272.0, 273.0], ["M9", 272.0, 277.0], ["M9", 272.0, 281.0], ["M9", 282.0, 269.0], ["M9", 282.0, 273.0], ["M9", 282.0, 277.0], ["M9", 282.0, 281.0],
  ["M9", 322.0, 269.0], ["M9", 322.0, 273.0], ["M9", 322.0, 277.0], ["M9", 322.0, 281.0], ["M9", 332.0, 269.0], ["M9", 332.0, 273.0], ["M9", 332.0, 277.0], ["M9", 332.0, 281.0],
  ["M9", 372.0, 269.0], ["M9", 372.0, 273.0], ["M9", 372.0, 277.0], ["M9", 372.0, 281.0], ["M9", 382.0, 269.0], ["M9", 382.0, 273.0], ["M9", 382.0, 277.0], ["M9", 382.0, 281.0],
  ["M9", 22.0, 319.0], ["M9", 22.0, 323.0], ["M9", 22.0, 327.0], ["M9", 22.0, 331.0], ["M9", 32.0, 319.0], ["M9", 32.0, 323.0], ["M9", 32.0, 327.0], ["M9", 32.0, 331.0],
  ["M9", 72.0, 319.0], ["M9", 72.0, 323.0], ["M9", 72.0, 327.0], ["M9", 72.0, 331.0], ["M9", 82.0, 319.0], ["M9", 82.0, 323.0], ["M9", 82.0, 327.0], ["M9", 82.0, 331.0],
  ["M9", 122.0, 319.0], ["M9", 122.0, 323.0], ["M9", 122.0, 327.0], ["M9", 122.0, 331.0], ["M9", 132.0, 319.0], ["M9", 132.0, 323.0], ["M9", 132.0, 327.0], ["M9", 132.0, 331.0],
  ["M9", 172.0, 319.0], ["M9", 172.0, 323.0], ["M9", 172.0, 327.0], ["M9", 172.0, 331.0], ["M9", 182.0, 319.0], ["M9", 182.0, 323.0], ["M9", 182.0, 327.0], ["M9", 182.0, 331.0],
  ["M9", 222.0, 319.0], ["M9", 222.0, 323.0], ["M9", 222.0, 327.0], ["M9", 222.0, 331.0], ["M9", 232.0, 319.0], ["M9", 232.0, 323.0], ["M9", 232.0, 327.0], ["M9", 232.0, 331.0],
  ["M9", 272.0, 319.0], ["M9", 272.0, 323.0], ["M9", 272.0, 327.0], ["M9", 272.0, 331.0], ["M9", 282.0, 319.0], ["M9", 282.0, 323.0], ["M9", 282.0, 327.0], ["M9", 282.0, 331.0],
  ["M9", 322.0, 319.0], ["M9", 322.0, 323.0], ["M9", 322.0, 327.0], ["M9", 322.0, 331.0], ["M9", 332.0, 319.0], ["M9", 332.0, 323.0], ["M9", 332.0, 327.0], ["M9", 332.0, 331.0],
  ["M9", 372.0, 319.0], ["M9", 372.0, 323.0], ["M9", 372.0, 327.0], ["M9", 372.0, 331.0], ["M9", 382.0, 319.0], ["M9", 382.0, 323.0], ["M9", 382.0, 327.0], ["M9", 382.0, 331.0],
  ["M9", 22.0, 369.0], ["M9", 22.0, 373.0], ["M9", 22.0, 377.0], ["M9", 22.0, 381.0], ["M9", 32.0, 369.0], ["M9", 32.0, 373.0], ["M9", 32.0, 377.0], ["M9", 32.0, 381.0],
  ["M9", 72.0, 369.0], ["M9", 72.0, 373.0], ["M9", 72.0, 377.0], ["M9", 72.0, 381.0], ["M9", 82.0, 369.0], ["M9", 82.0, 373.0], ["M9", 82.0, 377.0], ["M9", 82.0, 381.0],
  ["M9", 122.0, 369.0], ["M9", 122.0, 373.0], ["M9", 122.0, 377.0], ["M9", 122.0, 381.0], ["M9", 132.0, 369.0], ["M9", 132.0, 373.0], ["M9", 132.0, 377.0], ["M9", 132.0, 381.0],
  ["M9", 172.0, 369.0], ["M9", 172.0, 373.0], ["M9", 172.0, 377.0], ["M9", 172.0, 381.0], ["M9", 182.0, 369.0], ["M9", 182.0, 373.0], ["M9", 182.0, 377.0], ["M9", 182.0, 381.0],
  ["M9", 222.0, 369.0], ["M9", 222.0, 373.0], ["M9", 222.0, 377.0], ["M9", 222.0, 381.0], ["M9", 232.0, 369.0], ["M9", 232.0, 373.0], ["M9", 232.0, 377.0], ["M9", 232.0, 381.0],
  ["M9", 272.0, 369.0], ["M9", 272.0, 373.0], ["M9", 272.0, 377.0], ["M9", 272.0, 381.0], ["M9", 282.0, 369.0], ["M9", 282.0, 373.0], ["M9", 282.0, 377.0], ["M9", 282.0, 381.0],
  ["M9", 322.0, 369.0], ["M9", 322.0, 373.0], ["M9", 322.0, 377.0], ["M9", 322.0, 381.0], ["M9", 332.0, 369.0], ["M9", 332.0, 373.0], ["M9", 332.0, 377.0], ["M9", 332.0, 381.0],
  ["M9", 372.0, 369.0], ["M9", 372.0, 373.0], ["M9", 372.0, 377.0], ["M9", 372.0, 381.0], ["M9", 382.0, 369.0], ["M9", 382.0, 373.0], ["M9", 382.0, 377.0], ["M9", 382.0, 381.0],
  ["M9", 22.0, 419.0], ["M9", 22.0, 423.0], ["M9", 22.0, 427.0], ["M9", 22.0, 431.0], ["M9", 32.0, 419.0], ["M9", 32.0, 423.0], ["M9", 32.0, 427.0], ["M9", 32.0, 431.0],
  ["M9", 72.0, 419.0], ["M9", 72.0, 423.0], ["M9", 72.0, 427.0], ["M9", 72.0, 431.0], ["M9", 82.0, 419.0], ["M9", 82.0, 423.0], ["M9", 82.0, 427.0], ["M9", 82.0, 431.0],
  ["M9", 122.0, 419.0], ["M9", 122.0, 423.0], ["M9", 122.0, 427.0], ["M9", 122.0, 431.0], ["M9", 132.0, 419.0], ["M9", 132.0, 423.0], ["M9", 132.0, 427.0], ["M9", 132.0, 431.0],
  ["M9", 172.0, 419.0], ["M9", 172.0, 423.0], ["M9", 172.0, 427.0], ["M9", 172.0, 431.0], ["M9", 182.0, 419.0], ["M9", 182.0, 423.0], ["M9", 182.0, 427.0], ["M9", 182.0, 431.0],
  ["M9", 222.0, 419.0], ["M9", 222.0, 423.0], ["M9", 222.0, 427.0], ["M9", 222.0, 431.0], ["M9", 232.0, 419.0], ["M9", 232.0, 423.0], ["M9", 232.0, 427.0], ["M9", 232.0, 431.0],
  ["M9", 272.0, 419.0], ["M9", 272.0, 423.0], ["M9", 272.0, 427.0], ["M9", 272.0, 431.0], ["M9", 282.0, 419.0], ["M9", 282.0, 423.0], ["M9", 282.0, 427.0], ["M9", 282.0, 431.0],
  ["M9", 322.0, 419.0], ["M9", 322.0, 423.0], ["M9", 322.0, 427.0], ["M9", 322.0, 431.0], ["M9", 332.0, 419.0], ["M9", 332.0, 423.0], ["M9", 332.0, 427.0], ["M9", 332.0, 431.0],
  ["M9", 372.0, 419.0], ["M9", 372.0, 423.0], ["M9", 372.0, 427.0], ["M9", 372.0, 431.0], ["M9", 382.0, 419.0], ["M9", 382.0, 423.0], ["M9", 382.0, 427.0], ["M9", 382.0, 431.0],
  ["M9", 22.0, 469.0], ["M9", 22.0, 473.0], ["M9", 22.0, 477.0], ["M9", 22.0, 481.0], ["M9", 32.0, 469.0], ["M9", 32.0, 473.0], ["M9", 32.0, 477.0], ["M9", 32.0, 481.0],
  ["M9", 72.0, 469.0], ["M9", 72.0, 473.0], ["M9", 72.0, 477.0], ["M9", 72.0, 481.0], ["M9", 82.0, 469.0], ["M9", 82.0, 473.0], ["M9", 82.0, 477.0], ["M9", 82.0, 481.0],
  ["M9", 122.0, 469.0], ["M9", 122.0, 473.0], ["M9", 122.0, 477.0], ["M9", 122.0, 481.0], ["M9", 132.0, 469.0], ["M9", 132.0, 473.0], ["M9", 132.0, 477.0], ["M9", 132.0, 481.0],
  ["M9", 172.0, 469.0], ["M9", 172.0, 473.0], ["M9", 172.0, 477.0], ["M9", 172.0, 481.0], ["M9", 182.0, 469.0], ["M9", 182.0, 473.0], ["M9", 182.0, 477.0], ["M9", 182.0, 481.0],
  ["M9", 222.0, 469.0], ["M9", 222.0, 473.0], ["M9", 222.0, 477.0], ["M9", 222.0, 481.0], ["M9", 232.0, 469.0], ["M9", 232.0, 473.0], ["M9", 232.0, 477.0], ["M9", 232.0, 481.0],
  ["M9", 272.0, 469.0], ["M9", 272.0, 473.0], ["M9", 272.0, 477.0], ["M9", 272.0, 481.0], ["M9", 282.0, 469.0], ["M9", 282.0, 473.0], ["M9", 282.0, 477.0], ["M9", 282.0, 481.0],
  ["M9", 322.0, 469.0], ["M9", 322.0, 473.0], ["M9", 322.0, 477.0], ["M9", 322.0, 481.0], ["M9", 332.0, 469.0], ["M9", 332.0, 473.0], ["M9", 332.0, 477.0], ["M9", 332.0, 481.0],
  ["M9", 372.0, 469.0], ["M9", 372.0, 473.0], ["M9", 372.0, 477.0], ["M9", 372.0, 481.0], ["M9", 382.0, 469.0], ["M9", 382.0, 473.0], ["M9", 382.0, 477.0], ["M9", 382.0, 481.0],
]
sources.VSS = [
  ["M9", 47.0, 44.0], ["M9", 47.0, 48.0], ["M9", 47.0, 52.0], ["M9", 47.0, 56.0], ["M9", 57.0, 44.0], ["M9", 57.0, 48.0], ["M9", 57.0, 52.0], ["M9", 57.0, 56.0],
  ["M9", 97.0, 44.0], ["M9", 97.0, 48.0], ["M9", 97.0, 52.0], ["M9", 97.0, 56.0], ["M9", 107.0, 44.0], ["M9", 107.0, 48.0], ["M9", 107.0, 52.0], ["M9", 107.0, 56.0],
  ["M9", 147.0, 44.0], ["M9", 147.0, 48.0], ["M9", 147.0, 52.0], ["M9", 147.0, 56.0], ["M9", 157.0, 44.0], ["M9", 157.0, 48.0], ["M9", 157.0, 52.0], ["M9", 157.0, 56.0],
  ["M9", 197.0, 44.0], ["M9", 197.0, 48.0], ["M9", 197.0, 52.0], ["M9", 197.0, 56.0], ["M9", 207.0, 44.0], ["M9", 207.0, 48.0], ["M9", 207.0, 52.0], ["M9", 207.0, 56.0],
  ["M9", 247.0, 44.0], ["M9", 247.0, 48.0], ["M9", 247.0, 52.0], ["M9", 247.0, 56.0], ["M9", 257.0, 44.0], ["M9", 257.0, 48.0], ["M9", 257.0, 52.0], ["M9", 257.0, 56.0],
  ["M9", 297.0, 44.0], ["M9", 297.0, 48.0], ["M9", 297.0, 52.0], ["M9", 297.0, 56.0], ["M9", 307.0, 44.0], ["M9", 307.0, 48.0], ["M9", 307.0, 52.0], ["M9", 307.0, 56.0],
  ["M9", 347.0, 44.0], ["M9", 347.0, 48.0], ["M9", 347.0, 52.0], ["M9", 347.0, 56.0], ["M9", 357.0, 44.0], ["M9", 357.0, 48.0], ["M9", 357.0, 52.0], ["M9", 357.0, 56.0],
  ["M9", 397.0, 44.0], ["M9", 397.0, 48.0], ["M9", 397.0, 52.0], ["M9", 397.0, 56.0], ["M9", 407.0, 44.0], ["M9", 407.0, 48.0], ["M9", 407.0, 52.0], ["M9", 407.0, 56.0],
  ["M9", 47.0, 94.0], ["M9", 47.0, 98.0], ["M9", 47.0, 102.0], ["M9", 47.0, 106.0], ["M9", 57.0, 94.0], ["M9", 57.0, 98.0], ["M9", 57.0, 102.0], ["M9", 57.0, 106.0],
  ["M9", 97.0, 94.0], ["M9", 97.0, 98.0], ["M9", 97.0, 102.0], ["M9", 97.0, 106.0], ["M9", 107.0, 94.0], ["M9", 107.0, 98.0], ["M9", 107.0, 102.0], ["M9", 107.0, 106.0],
  ["M9", 147.0, 94.0], ["M9", 147.0, 98.0], ["M9", 147.0, 102.0], ["M9", 147.0, 106.0], ["M9", 157.0, 94.0], ["M9", 157.0, 98.0], ["M9", 157.0, 102.0], ["M9", 157.0, 106.0],
  ["M9", 197.0, 94.0], ["M9", 197.0, 98.0], ["M9", 197.0, 102.0], ["M9", 197.0, 106.0], ["M9", 207.0, 94.0], ["M9", 207.0, 98.0], ["M9", 207.0, 102.0], ["M9", 207.0, 106.0],
  ["M9", 247.0, 94.0], ["M9", 247.0, 98.0], ["M9", 247.0, 102.0], ["M9", 247.0, 106.0], ["M9", 257.0, 94.0], ["M9", 257.0, 98.0], ["M9", 257.0, 102.0], ["M9", 257.0, 106.0],
  ["M9", 297.0, 94.0], ["M9", 297.0, 98.0], ["M9", 297.0, 102.0], ["M9", 297.0, 106.0], ["M9", 307.0, 94.0], ["M9", 307.0, 98.0], ["M9", 307.0, 102.0], ["M9", 307.0, 106.0],
  ["M9", 347.0, 94.0], ["M9", 347.0, 98.0], ["M9", 347.0, 102.0], ["M9", 347.0, 106.0], ["M9", 357.0, 94.0], ["M9", 357.0, 98.0], ["M9", 357.0, 102.0], ["M9", 357.0, 106.0],
  ["M9", 397.0, 94.0], ["M9", 397.0, 98.0], ["M9", 397.0, 102.0], ["M9", 397.0, 106.0], ["M9", 407.0, 94.0], ["M9", 407.0, 98.0], ["M9", 407.0, 102.0], ["M9", 407.0, 106.0],
  ["M9", 47.0, 144.0], ["M9", 47.0, 148.0], ["M9", 47.0, 152.0], ["M9", 47.0, 156.0], ["M9", 57.0, 144.0], ["M9", 57.0, 148.0], ["M9", 57.0, 152.0], ["M9", 57.0, 156.0],
  ["M9", 97.0, 144.0], ["M9", 97.0, 148.0], ["M9", 97.0, 152.0], ["M9", 97.0, 156.0], ["M9", 107.0, 144.0], ["M9", 107.0, 148.0], ["M9", 107.0, 152.0], ["M9", 107.0, 156.0],
  ["M9", 147.0, 144.0], ["M9", 147.0, 148.0], ["M9", 147.0, 152.0], ["M9", 147.0, 156.0], ["M9", 157.0, 144.0], ["M9", 157.0, 148.0], ["M9", 157.0, 152.0], ["M9", 157.0, 156.0],
  ["M9", 197.0, 144.0], ["M9", 197.0, 148.0], ["M9", 197.0, 152.0], ["M9", 197.0, 156.0], ["M9", 207.0, 144.0], ["M9", 207.0, 148.0], ["M9", 207.0, 152.0], ["M9", 207.0, 156.0],
  ["M9", 247.0, 144.0], ["M9", 247.0, 148.0], ["M9", 247.0, 152.0], ["M9", 247.0, 156.0], ["M9", 257.0, 144.0], ["M9", 257.0, 148.0], ["M9", 257.0, 152.0], ["M9", 257.0, 156.0],
  ["M9", 297.0, 144.0], ["M9", 297.0, 148.0], ["M9", 297.0, 152.0], ["M9", 297.0, 156.0], ["M9", 307.0, 144.0], ["M9", 307.0, 148.0], ["M9", 307.0, 152.0], ["M9", 307.0, 156.0],
  ["M9", 347.0, 144.0], ["M9", 347.0, 148.0], ["M9", 347.0, 152.0], ["M9", 347.0, 156.0], ["M9", 357.0, 144.0], ["M9", 357.0, 148.0], ["M9", 357.0, 152.0], ["M9", 357.0, 156.0],
  ["M9", 397.0, 144.0], ["M9", 397.0, 148.0], ["M9", 397.0, 152.0], ["M9", 397.0, 156.0], ["M9", 407.0, 144.0], ["M9", 407.0, 148.0], ["M9", 407.0, 152.0], ["M9", 407.0, 156.0],
  ["M9", 47.0, 194.0], ["M9", 47.0, 198.0], ["M9", 47.0, 202.0], ["M9", 47.0, 206.0], ["M9", 57.0, 194.0], ["M9", 57.0, 198.0], ["M9", 57.0, 202.0], ["M9", 57.0, 206.0],
  ["M9", 97.0, 194.0], ["M9", 97.0, 198.0], ["M9", 97.0, 202.0], ["M9", 97.0, 206.0], ["M9", 107.0, 194.0], ["M9", 107.0, 198.0], ["M9", 107.0, 202.0], ["M9", 107.0, 206.0],
  ["M9", 147.0, 194.0], ["M9", 147.0, 198.0], ["M9", 147.0, 202.0], ["M9", 147.0, 206.0], ["M9", 157.0, 194.0], ["M9", 157.0, 198.0], ["M9", 157.0, 202.0], ["M9", 157.0, 206.0],
  ["M9", 197.0, 194.0], ["M9", 197.0, 198.0], ["M9", 197.0, 202.0], ["M9", 197.0, 206.0], ["M9", 207.0, 194.0], ["M9", 207.0, 198.0], ["M9", 207.0, 202.0], ["M9", 207.0, 206.0],
  ["M9", 247.0, 194.0], ["M9", 247.0, 198.0], ["M9", 247.0, 202.0], ["M9", 247.0, 206.0], ["M9", 257.0, 194.0], ["M9", 257.0, 198.0], ["M9", 257.0, 202.0], ["M9", 257.0, 206.0],
  ["M9", 297.0, 194.0], ["M9", 297.0, 198.0], ["M9", 297.0, 202.0], ["M9", 297.0, 206.0], ["M9", 307.0, 194.0], ["M9", 307.0, 198.0], ["M9", 307.0, 202.0], ["M9", 307.0, 206.0],
  ["M9", 347.0, 194.0], ["M9", 347.0, 198.0], ["M9", 347.0, 202.0], ["M9", 347.0, 206.0], ["M9", 357.0, 194.0], ["M9", 357.0, 198.0], ["M9", 357.0, 202.0], ["M9", 357.0, 206.0],
  ["M9", 397.0, 194.0], ["M9", 397.0, 198.0], ["M9", 397.0, 202.0], ["M9", 397.0, 206.0], ["M9", 407.0, 194.0], ["M9", 407.0, 198.0], ["M9", 407.0, 202.0], ["M9", 407.0, 206.0],
  ["M9", 47.0, 244.0], ["M9", 47.0, 248.0], ["M9", 47.0, 252.0], ["M9", 47.0, 256.0], ["M9", 57.0, 244.0], ["M9", 57.0, 248.0], ["M9", 57.0, 252.0], ["M9", 57.0, 256.0],
  ["M9", 97.0, 244.0], ["M9", 97.0, 248.0], ["M9", 97.0, 252.0], ["M9", 97.0, 256.0], ["M9", 107.0, 244.0], ["M9", 107.0, 248.0], ["M9", 107.0, 252.0], ["M9", 107.0, 256.0],
  ["M9", 147.0, 244.0], ["M9", 147.0, 248.0], ["M9", 147.0, 252.0], ["M9", 147.0, 256.0], ["M9", 157.0, 244.0], ["M9", 157.0, 248.0], ["M9", 157.0, 252.0], ["M9", 157.0, 256.0],
  ["M9", 197.0, 244.0], ["M9", 197.0, 248.0], ["M9", 197.0, 252.0], ["M9", 197.0, 256.0], ["M9", 207.0, 244.0], ["M9", 207.0, 248.0], ["M9", 207.0, 252.0], ["M9", 207.0, 256.0],
  ["M9", 247.0, 244.0], ["M9", 247.0, 248.0], ["M9", 247.0, 252.0], ["M9", 247.0, 256.0], ["M9", 257.0, 244.0], ["M9", 257.0, 248.0], ["M9", 257.0, 252.0], ["M9", 257.0, 256.0],
  ["M9", 297.0, 244.0], ["M9", 297.0, 248.0], ["M9", 297.0, 252.0], ["M9", 297.0, 256.0], ["M9", 307.0, 244.0], ["M9", 307.0, 248.0], ["M9", 307.0, 252.0], ["M9", 307.0, 256.0],
  ["M9", 347.0, 244.0], ["M9", 347.0, 248.0], ["M9", 347.0, 252.0], ["M9", 347.0, 256.0], ["M9", 357.0, 244.0], ["M9", 357.0, 248.0], ["M9", 357.0, 252.0], ["M9", 357.0, 256.0],
  ["M9", 397.0, 244.0], ["M9", 397.0, 248.0], ["M9", 397.0, 252.0], ["M9", 397.0, 256.0], ["M9", 407.0, 244.0], ["M9", 407.0, 248.0], ["M9", 407.0, 252.0], ["M9", 407.0, 256.0],
  ["M9", 47.0, 294.0], ["M9", 47.0, 298.0], ["M9", 47.0, 302.0], ["M9", 47.0, 306.0], ["M9", 57.0, 294.0], ["M9", 57.0, 298.0], ["M9", 57.0, 302.0], ["M9", 57.0, 306.0],
  ["M9", 97.0, 294.0], ["M9", 97.0, 298.0], ["M9", 97.0, 302.0], ["M9", 97.0, 306.0], ["M9", 107.0, 294.0], ["M9", 107.0, 298.0], ["M9", 107.0, 302.0], ["M9", 107.0, 306.0],
  ["M9", 147.0, 294.0], ["M9", 147.0, 298.0], ["M9", 147.0, 302.0], ["M9", 147.0, 306.0], ["M9", 157.0, 294.0], ["M9", 157.0, 298.0], ["M9", 157.0, 302.0], ["M9", 157.0, 306.0],
  ["M9", 197.0, 294.0], ["M9", 197.0, 298.0], ["M9", 197.0, 302.0], ["M9", 197.0, 306.0], ["M9", 207.0, 294.0], ["M9", 207.0, 298.0], ["M9", 207.0, 302.0], ["M9", 207.0, 306.0],
  ["M9", 247.0, 294.0], ["M9", 247.0, 298.0], ["M9", 247.0, 302.0], ["M9", 247.0, 306.0], ["M9", 257.0, 294.0], ["M9", 257.0, 298.0], ["M9", 257.0, 302.0], ["M9", 257.0, 306.0],
  ["M9", 297.0, 294.0], ["M9", 297.0, 298.0], ["M9", 297.0, 302.0], ["M9", 297.0, 306.0], ["M9", 307.0, 294.0], ["M9", 307.0, 298.0], ["M9", 307.0, 302.0], ["M9", 307.0, 306.0],
  ["M9", 347.0, 294.0], ["M9", 347.0, 298.0], ["M9", 347.0, 302.0], ["M9", 347.0, 306.0], ["M9", 357.0, 294.0], ["M9", 357.0, 298.0], ["M9", 357.0, 302.0], ["M9", 357.0, 306.0],
  ["M9", 397.0, 294.0], ["M9", 397.0, 298.0], ["M9", 397.0, 302.0], ["M9", 397.0, 306.0], ["M9", 407.0, 294.0], ["M9", 407.0, 298.0], ["M9", 407.0, 302.0], ["M9", 407.0, 306.0],
  ["M9", 47.0, 344.0], ["M9", 47.0, 348.0], ["M9", 47.0, 352.0], ["M9", 47.0, 356.0], ["M9", 57.0, 344.0], ["M9", 57.0, 348.0], ["M9", 57.0, 352.0], ["M9", 57.0, 356.0],
  ["M9", 97.0, 344.0], ["M9", 97.0, 348.0], ["M9", 97.0, 352.0], ["M9", 97.0, 356.0], ["M9", 107.0, 344.0], ["M9", 107.0, 348.0], ["M9", 107.0, 352.0], ["M9", 107.0, 356.0],
  ["M9", 147.0, 344.0], ["M9", 147.0, 348.0], ["M9", 147.0, 352.0], ["M9", 147.0, 356.0], ["M9", 157.0, 344.0], ["M9", 157.0, 348.0], ["M9", 157.0, 352.0], ["M9", 157.0, 356.0],
  ["M9", 197.0, 344.0], ["M9", 197.0, 348.0], ["M9", 197.0, 352.0], ["M9", 197.0, 356.0], ["M9", 207.0, 344.0], ["M9", 207.0, 348.0], ["M9", 207.0, 352.0], ["M9", 207.0, 356.0],
  ["M9", 247.0, 344.0], ["M9", 247.0, 348.0], ["M9", 247.0, 352.0], ["M9", 247.0, 356.0], ["M9", 257.0, 344.0], ["M9", 257.0, 348.0], ["M9", 257.0, 352.0], ["M9", 257.0, 356.0],
  ["M9", 297.0, 344.0], ["M9", 297.0, 348.0], ["M9", 297.0, 352.0], ["M9", 297.0, 356.0], ["M9", 307.0, 344.0], ["M9", 307.0, 348.0], ["M9", 307.0, 352.0], ["M9", 307.0, 356.0],
  ["M9", 347.0, 344.0], ["M9", 347.0, 348.0], ["M9", 347.0, 352.0], ["M9", 347.0, 356.0], ["M9", 357.0, 344.0], ["M9", 357.0, 348.0], ["M9", 357.0, 352.0], ["M9", 357.0, 356.0],
  ["M9", 397.0, 344.0], ["M9", 397.0, 348.0], ["M9", 397.0, 352.0], ["M9", 397.0, 356.0], ["M9", 407.0, 344.0], ["M9", 407.0, 348.0], ["M9", 407.0, 352.0], ["M9", 407.0, 356.0],
  ["M9", 47.0, 394.0], ["M9", 47.0, 398.0], ["M9", 47.0, 402.0], ["M9", 47.0, 406.0], ["M9", 57.0, 394.0], ["M9", 57.0, 398.0], ["M9", 57.0, 402.0], ["M9", 57.0, 406.0],
  ["M9", 97.0, 394.0], ["M9", 97.0, 398.0], ["M9", 97.0, 402.0], ["M9", 97.0, 406.0], ["M9", 107.0, 394.0], ["M9", 107.0, 398.0], ["M9", 107.0, 402.0], ["M9", 107.0, 406.0],
  ["M9", 147.0, 394.0], ["M9", 147.0, 398.0], ["M9", 147.0, 402.0], ["M9", 147.0, 406.0], ["M9", 157.0, 394.0], ["M9", 157.0, 398.0], ["M9", 157.0, 402.0], ["M9", 157.0, 406.0],
  ["M9", 197.0, 394.0], ["M9", 197.0, 398.0], ["M9", 197.0, 402.0], ["M9", 197.0, 406.0], ["M9", 207.0, 394.0], ["M9", 207.0, 398.0], ["M9", 207.0, 402.0], ["M9", 207.0, 406.0],
  ["M9", 247.0, 394.0], ["M9", 247.0, 398.0], ["M9", 247.0, 402.0], ["M9", 247.0, 406.0], ["M9", 257.0, 394.0], ["M9", 257.0, 398.0], ["M9", 257.0, 402.0], ["M9", 257.0, 406.0],
  ["M9", 297.0, 394.0], ["M9", 297.0, 398.0], ["M9", 297.0, 402.0], ["M9", 297.0, 406.0], ["M9", 307.0, 394.0], ["M9", 307.0, 398.0], ["M9", 307.0, 402.0], ["M9", 307.0, 406.0],
  ["M9", 347.0, 394.0], ["M9", 347.0, 398.0], ["M9", 347.0, 402.0], ["M9", 347.0, 406.0], ["M9", 357.0, 394.0], ["M9", 357.0, 398.0], ["M9", 357.0, 402.0], ["M9", 357.0, 406.0],
  ["M9", 397.0, 394.0], ["M9", 397.0, 398.0], ["M9", 397.0, 402.0], ["M9", 397.0, 406.0], ["M9", 407.0, 394.0], ["M9", 407.0, 398.0], ["M9", 407.0, 402.0], ["M9", 407.0, 406.0],
  ["M9", 47.0, 444.0], ["M9", 47.0, 448.0], ["M9", 47.0, 452.0], ["M9", 47.0, 456.0], ["M9", 57.0, 444.0], ["M9", 57.0, 448.0], ["M9", 57.0, 452.0], ["M9", 57.0, 456.0],
  ["M9", 97.0, 444.0], ["M9", 97.0, 448.0], ["M9", 97.0, 452.0], ["M9", 97.0, 456.0], ["M9", 107.0, 444.0], ["M9", 107.0, 448.0], ["M9", 107.0, 452.0], ["M9", 107.0, 456.0],
  ["M9", 147.0, 444.0], ["M9", 147.0, 448.0], ["M9", 147.0, 452.0], ["M9", 147.0, 456.0], ["M9", 157.0, 444.0], ["M9", 157.0, 448.0], ["M9", 157.0, 452.0], ["M9", 157.0, 456.0],
  ["M9", 197.0, 444.0], ["M9", 197.0, 448.0], ["M9", 197.0, 452.0], ["M9", 197.0, 456.0], ["M9", 207.0, 444.0], ["M9", 207.0, 448.0], ["M9", 207.0, 452.0], ["M9", 207.0, 456.0],
  ["M9", 247.0, 444.0], ["M9", 247.0, 448.0], ["M9", 247.0, 452.0], ["M9", 247.0, 456.0], ["M9", 257.0, 444.0], ["M9", 257.0, 448.0], ["M9", 257.0, 452.0], ["M9", 257.0, 456.0],
  ["M9", 297.0, 444.0], ["M9", 297.0, 448.0], ["M9", 297.0, 452.0], ["M9", 297.0, 456.0], ["M9", 307.0, 444.0], ["M9", 307.0, 448.0], ["M9", 307.0, 452.0], ["M9", 307.0, 456.0],
  ["M9", 347.0, 444.0], ["M9", 347.0, 448.0], ["M9", 347.0, 452.0], ["M9", 347.0, 456.0], ["M9", 357.0, 444.0], ["M9", 357.0, 448.0], ["M9", 357.0, 452.0], ["M9", 357.0, 456.0],
  ["M9", 397.0, 444.0], ["M9", 397.0, 448.0], ["M9", 397.0, 452.0], ["M9", 397.0, 456.0], ["M9", 407.0, 444.0], ["M9", 407.0, 448.0], ["M9", 407.0, 452.0], ["M9", 407.0, 456.0],
]
