L1D_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
L1D_SCRIPTS := $(L1D_ROOT)/flow/scripts

export DESIGN_NAME = l1d
export DESIGN_NICKNAME = l1d
export PLATFORM = asap7
export WORK_HOME ?= $(L1D_ROOT)/build/l1d/flow
export NUM_CORES ?= 4

# sources, libraries and views
# the slices come as their placed abstract and slow-corner Liberty
export VERILOG_FILES = $(L1D_ROOT)/rtl/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(L1D_ROOT)/rtl/*.sv)))
export SDC_FILE = $(L1D_ROOT)/constraints/l1d_func.sdc
export LAYER_PARASITICS_FILE = $(L1D_SCRIPTS)/top_parasitics.tcl
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export L1D_SLICE_VIEWS ?= $(L1D_ROOT)/build/l1d_slice/abstract
export L1D_SLICE_LIB ?= $(L1D_SLICE_VIEWS)/l1d_slice_slow.lib
export L1D_SLICE_FAST_LIB ?= $(L1D_SLICE_VIEWS)/l1d_slice_fast.lib
export ADDITIONAL_LEFS = $(L1D_SLICE_VIEWS)/l1d_slice.lef
export ADDITIONAL_LIBS = $(L1D_SLICE_LIB) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# setup is repaired at the slow corner and hold at both, each with the slice's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(L1D_SLICE_FAST_LIB) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# two rows of four 93.312 x 186.624 um slices about a spine of 100 um, with 10.368 um channels,
# margins of 6.9 um west, 9.6 um east and about 5 um north and south. the die and spine are derived
# in Trentonite-L1D specification, section Sizes and margins.
export DIE_AREA = 0 0 420.864 483.3
export CORE_AREA = 0 0 420.864 483.3
export L1D_SPINE_HEIGHT = 100
export L1D_CHANNEL_WIDTH = 10
# local m6 track index, modulo 4, that the slice keeps free
export L1D_SLICE_M6_RESERVED = 0
export PRE_FLOORPLAN_TCL = $(L1D_SCRIPTS)/barred_cells.tcl
export POST_FLOORPLAN_TCL = $(L1D_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# pins
export IO_CONSTRAINTS = $(L1D_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# power grid
export PDN_TCL = $(L1D_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(L1D_SCRIPTS)/top_pdn_m7.tcl

# placement
export PLACE_DENSITY = 0.35
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(L1D_SCRIPTS)/cell_padding.tcl

# scan: the top's own chains 32 to 39, the clk_fabric registers alone on the last one, stitched by place
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(L1D_SCRIPTS)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 32
export SCAN_CHAINS = 8
export SCAN_OWN_CHAIN_CLOCK = clk_fabric
# registers that reset sets, one of which ends each chain, so that scan_out is known after reset
export SCAN_CHAIN_ENDS = *u_lsu_port.count* *u_lsu_port.lsu_ready* *u_lsu_port.read_pointer* \
  *u_lsu_port.write_pointer* slice_reset_n* u_ahb_regs.ahb_hresp* u_epoch_mgr.* *credit_count* \
  *gen_buffer*.count* *credits_to_give* *write_select* *read_select* *priority_mask* *mreq_credit* \
  *rsp_credit* *wb_valid* u_req_xbar.select_valid* u_req_xbar.init_done* u_l2_arb.l2_req_valid*
export PRE_GLOBAL_PLACE_TCL = $(L1D_SCRIPTS)/top_pre_global_place.tcl
export L2_PIN_LAYER = M5
export L2_PIN_SPAN = 300
export POST_GLOBAL_PLACE_TCL = $(L1D_SCRIPTS)/top_port_buffers.tcl
export PRE_RESIZE_TCL = $(L1D_SCRIPTS)/cell_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(L1D_SCRIPTS)/cell_padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(L1D_SCRIPTS)/top_pre_place_repair.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# clock tree
# the constraints are read again once the tree is built, since the port budgets count from the mean
# clock arrival, and the repair that the stage skipped runs after them in both modes
export PRE_CTS_TCL = $(L1D_SCRIPTS)/cell_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(L1D_SCRIPTS)/top_post_cts.tcl
# a buffer behind the l2 payload gate, about 13 ps at SS, which the l2_req_ready paths into the l2 output
# registers gain and their output paths (80 ps of slack in release 1.1) give up
export L2_PAYLOAD_CLOCK_DELAY = BUFx4f_ASAP7_75t_L
export L1D_FUNC_SDC = $(L1D_ROOT)/constraints/l1d_func.sdc
export L1D_SHIFT_SDC = $(L1D_ROOT)/constraints/l1d_shift.sdc
# on the layout of release 1.0, sign-off's extraction read hold up to 8.9 ps under the router's own
# extraction (lsu input queue registers), 6.4 ps on scan links and 3.7 ps elsewhere, and flat timing read
# the top's hold no worse than the top alone
export HOLD_SLACK_MARGIN = 9
# setup repair aims 55 ps past zero. on layouts that differed only in the slice's pin edge, sign-off read
# the l2_req_ready paths from +8 to +59 ps with no margin, and 14 ps under the flow's final figure with
# a margin of 40 ps, where the router's own extraction reads the wire across the north slice row 8.6 ps
# faster than sign-off's
export SETUP_SLACK_MARGIN = 55

# global and detailed routing
# the repairs keep 10% from the slew and capacitance limits for what extraction adds to long wires
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(L1D_SCRIPTS)/top_pre_route.tcl
export CLOCK_TRUNK_BLOCKS = l1d_slice

# ECO on the routed wires, ahead of the fillers: drivers upsized where a pin's slew at the slow corner
# is over 0.27 ns (the 0.32 ns limit less the 15% by which sign-off's extraction read spine nets
# slower than the flow's), cells sized on paths under the setup margin above, and a buffer ahead of each
# endpoint whose hold slack on the router's extraction is under the 9 ps of the hold margin above, in
# the functional and the shift mode
export PRE_FILLCELL_TCL = $(L1D_SCRIPTS)/top_eco.tcl
export ECO_SLEW_PS = 270
export ECO_SETUP_PS = 55
export ECO_HOLD_PS = 9
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R

# finish
# the supply drop is judged at sign-off from the bumps, so the flow's own analysis is left out
export ADDITIONAL_GDS = $(L1D_ROOT)/build/l1d_slice/final/l1d_slice.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
