# the 1.1 GHz speed grade of the top: release 1.3's function with the port faults' mend, closed at 909 ps in
# the 1.0 GHz die, floorplan, pin edges and layers, which the 1.0 GHz configuration gives. only what
# differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d/config.mk

# sources: the released RTL with the patches of eco/ and eco/ports/, which make ports-1100-source writes
# under build/ports_1100
GRADE_RTL = $(L1D_ROOT)/build/ports_1100/source/rtl
export VERILOG_FILES = $(GRADE_RTL)/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(GRADE_RTL)/*.sv)))
export SDC_FILE = $(L1D_ROOT)/constraints/l1d_1100_func.sdc
export L1D_FUNC_SDC = $(SDC_FILE)

# the grade's slice
export L1D_SLICE_VIEWS = $(L1D_ROOT)/build/l1d_slice_1100/abstract
export ADDITIONAL_GDS = $(L1D_ROOT)/build/l1d_slice_1100/final/l1d_slice.gds

# repair may take SLVT cells on the critical cones; synthesis maps to LVT and RVT as in the 1.0 GHz
# product, and LVT, named first, gives the flops, the clock tree and the hold buffers
export ASAP7_USE_VT = LVT RVT SLVT

# setup repair aims 20 ps past zero, in the placed repair, after the tree and in the routed ECO. the
# router's own extraction read the l2_req_ready paths of the routed top 12 ps above sign-off's way of
# timing them, and one changed input of the layout moved the top's setup by 9 to 14 ps
# (runs/speed_grade_1100.rst, section The flow against sign-off)
export SETUP_SLACK_MARGIN = 20
export ECO_SETUP_PS = 20

# synthesis for the 909 ps target: at the default effort the synthesis estimate missed the clock by 7 ps
# on the l2_req_valid output, and the placed trial missed it by 36 ps (runs/speed_grade_1100.rst)
export SYNTH_EFFORT = high

# pins: release 1.2's, box for box
export PRE_IO_PLACEMENT_TCL = $(L1D_SCRIPTS)/top_pins_release.tcl
export TOP_PIN_TABLE = $(L1D_ROOT)/flow/l1d_1100/pins.txt

# the routed ECO upsizes the driver of each pin over 180 ps at the slow corner on the router's extraction.
# sign-off's extraction read the grade's 193 um wire from the north edge's l2 input buffer across the
# north slice row at 325 ps where the router read 191 ps, among the parallel l2 wires on m7, so the
# 1.0 GHz product's 270 ps, which allowed for 15%, would leave it over the 320 ps limit
export ECO_SLEW_PS = 180

# the strips beside the slice rows that are closed below M7 reach 1 um over the slices, so that the gcells
# across each slice edge are closed too. in the product's first layout of release 1.6 one l2_fill_data
# wire ran the north row on M5 in the edge of a channel, and its far end read 300 ps of slew at sign-off
export ROW_CLOSE_MARGIN = 1.0
