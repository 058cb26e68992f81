export DESIGN_NAME = l1d_slice
export DESIGN_NICKNAME = l1d_slice
export PLATFORM = asap7

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_HOOKS := $(SLICE_ROOT)/flow/scripts
SLICE_MACROS := $(FLOW_HOME)/platforms/asap7

# sources and constraints
SLICE_UNITS = pkg clock_gate sync tag_ram data_ram slice_in tag_stage data_stage miss_queue store_queue \
  fill_ctrl sweep replace macro_arb slice
export VERILOG_FILES = $(foreach unit,$(SLICE_UNITS),$(SLICE_ROOT)/rtl/l1d_$(unit).sv)
export SDC_FILE = $(SLICE_ROOT)/constraints/l1d_slice_func.sdc
export SCAN_EN_FREE = 1

# libraries and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_MACROS)/lef/fakeram_256x128.lef $(SLICE_MACROS)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(SLICE_MACROS)/lib/NLDM/fakeram_256x128.lib $(SLICE_MACROS)/lib/NLDM/fakeram_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_HOOKS)/slice_parasitics.tcl

# floorplan
# the first synthesis gave 2,264 um2 of cells, which with the 5,890 um2 of macros needs 16,308 um2 of
# core at 50% utilization. the die is the first 2:1 rectangle whose core (1.08 um inside the die) holds
# that: 93.312 x 186.624 um, at 48.5%. its width is a multiple of 1.728 um, which the sites (0.054), the
# M5 tracks (0.048) and the top's M7 tracks (0.064) all divide. its height is a multiple of four M6
# tracks (0.256), so a copy mirrored about x and placed 0.032 um above a multiple of 0.256 um has its
# reserved tracks on those of the top.
export DIE_AREA = 0 0 93.312 186.624
export CORE_AREA = 1.08 1.08 92.232 185.544
export FASTROUTE_TCL = $(SLICE_HOOKS)/slice_routing.tcl
export PRE_FLOORPLAN_TCL = $(SLICE_HOOKS)/barred_cells.tcl
export POST_FLOORPLAN_TCL = $(SLICE_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)/slice_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export TAPCELL_TCL = $(SLICE_HOOKS)/slice_tapcell.tcl
export PDN_TCL = $(SLICE_HOOKS)/slice_pdn.tcl
export POST_PDN_TCL = $(SLICE_HOOKS)/slice_pdn_m6.tcl

# pins
# every signal pin is a stub on M5 at the south edge, two tracks from the next, and every second one
# is shorter. the band below SLICE_PIN_OPEN holds nothing of the slice but the stubs, so the top reaches
# a stub on any layer from M2 to M6 there. above it, the slice's wire leaves the stub by a via down to
# M4 within SLICE_PIN_END_CLOSE of its end and goes on by M3, and M5 holds nothing else within its
# spacing of a stub or SLICE_PIN_END_GAP past its end, which the end-of-line rules of M5 fit into
# (integration notes, section Slice abstract).
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(SLICE_HOOKS)/slice_pins.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export SLICE_PIN_LENGTH = 0.6
# four M4 tracks below the band's top, at 0.012 + 0.048 k um
export SLICE_PIN_OPEN = 0.2
export SLICE_PIN_STAGGER = 0.096
export SLICE_PIN_END_GAP = 0.096
export SLICE_PIN_END_CLOSE = 0.036

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_HOOKS)/cell_padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_HOOKS)/scan_stitch.tcl
# registers that reset sets, one of which ends each chain, so that scan_out is known after reset
export SCAN_CHAIN_ENDS = u_miss.entry_valid* u_miss.slot_valid* u_miss.miss_free* u_in.count* \
  u_in.write_ptr* u_in.credits_owed* u_fill.state* u_fill.count* u_fill.credits_owed* \
  u_store.order_count* u_store.reserved* u_store.store_write_ptr* u_tag.rsp_credits* u_tag.tag_valid* \
  u_sweep.* u_arb.clear_set* u_replace.tree* epoch*
export PRE_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)/cell_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)/slice_port_buffers.tcl
export PRE_RESIZE_TCL = $(SLICE_HOOKS)/cell_padding.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_HOOKS)/cell_padding.tcl

# clock tree
export PRE_CTS_TCL = $(SLICE_HOOKS)/cell_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_HOOKS)/slice_post_cts.tcl
export SLICE_SDC = $(SDC_FILE)
# on the layout of release 1.0, sign-off's extraction read the hold of the scan links up to 7.1 ps under
# the placement estimate, and flat timing of the whole cache read the slice's hold 1.3 ps under the slice
# alone. the last hold repair runs on global routes, which come closer to sign-off than placement does.
export HOLD_SLACK_MARGIN = 8
# setup repair aims past the release's +91 ps at sign-off, so that the recovered hold buffers cost no
# setup slack
export SETUP_SLACK_MARGIN = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_HOOKS)/slice_pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_HOOKS)/slice_post_route.tcl
