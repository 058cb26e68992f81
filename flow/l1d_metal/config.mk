# the metal-only change of release 1.5 on the base's routed top: the base's configuration, with the
# patched RTL that the change is synthesized from. the change's own steps (mapping onto spare cells,
# routing with every other wire held) read the settings below. since release 1.6 the base's top is laid
# out from the mended sources with the counter hold in its synthesis, so the change runs only at commit
# 6a118a6.
include $(dir $(lastword $(MAKEFILE_LIST)))../l1d_base/config.mk

# sources: release 1.3's patched RTL with the counter hold, which make hold-source writes under build/hold
METAL_RTL = $(L1D_ROOT)/build/hold/source/rtl
export VERILOG_FILES = $(METAL_RTL)/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(METAL_RTL)/*.sv)))

# the change's nets route on M2 to M6, below the held crossing wires, clock trunks and straps of M7 to M9
export METAL_MIN_LAYER = M2
export METAL_MAX_LAYER = M6
