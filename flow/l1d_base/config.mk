# the 1.0 GHz product's top, with spare cells: the function of releases 1.3 and 1.5 with the port
# faults' mend, laid out in release 1.2's die, floorplan, pin edges, layers and rules, which the 1.0 GHz
# configuration gives. only what differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d/config.mk

# sources: the released RTL with the patches of eco/, eco/hold/ and eco/ports/, which make ports-source
# writes under build/ports
BASE_RTL = $(L1D_ROOT)/build/ports/source/rtl
export VERILOG_FILES = $(BASE_RTL)/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(BASE_RTL)/*.sv)))

# the base's slice
export L1D_SLICE_VIEWS = $(L1D_ROOT)/build/l1d_slice_base/abstract
export ADDITIONAL_GDS = $(L1D_ROOT)/build/l1d_slice_base/final/l1d_slice.gds

# pins: release 1.2's, box for box, from the table that the 1.1 GHz grade takes as well
export PRE_IO_PLACEMENT_TCL = $(L1D_SCRIPTS)/top_pins_release.tcl
export TOP_PIN_TABLE = $(L1D_ROOT)/flow/l1d_1100/pins.txt

# spare cells, created after the first global placement and ahead of the scan stitching
# (Trentonite-L1D specification, section Spare cells): thirty groups on a 42 x 33 um grid, which
# leaves three rows of ten in the spine, three more beside the AHB slave, each with a flop on clk_fabric
# and one on clk_core, and two beside the counters. a group holds the cells of the slice's groups.
# the groups are fixed in place, and the gates and ties are kept from repair.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(L1D_SCRIPTS)/spare_stitch.tcl
export SPARE_CELLS = flop:SDFHx1_ASAP7_75t_R:1 nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 \
  inv:INVx1_ASAP7_75t_R:2 ao21:AO21x1_ASAP7_75t_R:1 oa21:OA21x2_ASAP7_75t_R:1 buf:BUFx2_ASAP7_75t_R:1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_PITCH = 42 33
export SPARE_CLOCK = clk_core
export SPARE_NEAR = u_ahb_regs.* ahb 3 clk_fabric,clk_core u_perf_counters.* cnt 2 clk_core

# the routed ECO repairs on the wires as sign-off extracts them. the router's own extraction cuts a long
# straight wire into pieces of under 50 ohm and spreads its coupling along them, where sign-off's keeps
# each straight wire as one resistor with its coupling on the far node, so that in the 1.1 GHz grade a
# 187 um M7 run between two l2 wires over the north slice row read 191 ps of slew in the flow and 325 ps
# at sign-off (runs/spare_base.rst, section Extraction of long wires)
export ROUTED_PARASITICS_TCL = $(L1D_SCRIPTS)/routed_parasitics.tcl

# the strips beside the slice rows that are closed below M7 reach 1 um over the slices, so that the gcells
# across each slice edge are closed too. in the product's first layout of release 1.6 one l2_fill_data
# wire ran the north row on M5 in the edge of a channel, and its far end read 300 ps of slew at sign-off
export ROW_CLOSE_MARGIN = 1.0
