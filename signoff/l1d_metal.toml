include = "signoff/l1d.limits.toml"
design = "designs/l1d_metal.json"
patience = 4

# release 1.5: the counter hold as a metal-only change on the routed top of l1d_base, with the base's
# slice. make hold-source writes the patched RTL and bench under build/hold/source.
[vars]
slice = "build/l1d_slice_base"

# layout: files, frozen, goals and power follow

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge", "u_ahb_regs.counter_hold", "u_ahb_regs.ctrl_enable", "u_ahb_regs.request"]
reason = "the register read handshake (request and acknowledge, four-phase levels), CTRL.ENABLE and COUNTER_HOLD.HOLD each cross through an l1d_sync"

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
