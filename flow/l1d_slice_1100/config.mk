# the 1.1 GHz speed grade of the slice: release 1.3's function with the port faults' mend, closed at 909 ps in
# the 1.0 GHz slice's outline, floorplan, pins and layers, which the 1.0 GHz configuration gives. only what
# differs is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d_slice/config.mk

# sources: the released RTL with the patches of eco/ and eco/ports/, which make ports-1100-source writes
# under build/ports_1100
export VERILOG_FILES = $(foreach unit,$(SLICE_UNITS),$(SLICE_ROOT)/build/ports_1100/source/rtl/l1d_$(unit).sv)
export SDC_FILE = $(SLICE_ROOT)/constraints/l1d_slice_1100_func.sdc

# repair may take SLVT cells on the critical cones; synthesis maps to LVT and RVT as in the 1.0 GHz
# product, and LVT, named first, gives the flops, the clock tree and the hold buffers
export ASAP7_USE_VT = LVT RVT SLVT

# setup repair aims 20 ps past zero. on the routed slice the router's own extraction read the worst
# path 6 ps under sign-off's figure (+51.6 against +57.9 ps), and the slice's budgets leave it 50 ps
# (runs/speed_grade_1100.rst, section Slice budgets)
export SETUP_SLACK_MARGIN = 20
