# the slice of the 1.0 GHz product, with spare cells: release 1.2's slice with the port faults' mend,
# laid out in the same outline, floorplan, pins, layers and rules, which the slice's configuration
# gives. only what differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d_slice/config.mk

# sources: the released RTL with the patches of eco/, eco/hold/ and eco/ports/, which make ports-source
# writes under build/ports
export VERILOG_FILES = $(foreach unit,$(SLICE_UNITS),$(SLICE_ROOT)/build/ports/source/rtl/l1d_$(unit).sv)

# spare cells, created after the first global placement and ahead of the scan stitching
# (Trentonite-L1D specification, section Spare cells): twelve groups on a 30 x 22 um grid over the
# logic area south of the macros, each with two NAND2, two NOR2, two inverters, an AND-OR, an OR-AND and
# a buffer, a tie-low cell for their inputs and a tie-high cell for a later change. the groups of the
# middle column also hold a scan flop on clk_core: with a flop in every group the slice's cells drew
# 0.037 mW more than release 1.2's, eight times over in the block, against 0.014 mW with none. the
# groups are fixed in place, and the gates and ties are kept from repair.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_HOOKS)/spare_stitch.tcl
export SPARE_CELLS = flop:SDFHx1_ASAP7_75t_R:1 nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 \
  inv:INVx1_ASAP7_75t_R:2 ao21:AO21x1_ASAP7_75t_R:1 oa21:OA21x2_ASAP7_75t_R:1 buf:BUFx2_ASAP7_75t_R:1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_PITCH = 30 22
export SPARE_CLOCK = clk_core
export SPARE_FLOP_STEP = 3
