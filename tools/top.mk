# The top, synthesized with the slices as black boxes, since tools.mk builds a level whole.
# The flow runs as in tools.mk: make -f tools/top.mk place
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4

TOP_CONFIG = $(PROJECT_ROOT)/flow/l1d/config.mk
TOP_BUILD = $(PROJECT_ROOT)/build/l1d
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/l1d/base
TOP_NETLIST = $(TOP_BUILD)/synth/l1d.v
TOP_SOURCES = $(PROJECT_ROOT)/rtl/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
TOP_SDC = $(PROJECT_ROOT)/constraints/l1d_func.sdc

# the slice views: its placed abstract and slow Liberty, or SLICE_VIEWS=DIR and SLICE_LIB=FILE for others
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/l1d_slice/abstract
SLICE_LIB ?= $(SLICE_VIEWS)/l1d_slice_slow.lib

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  L1D_SLICE_VIEWS=$(SLICE_VIEWS) \
  L1D_SLICE_LIB=$(SLICE_LIB) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan globalplace place placerepair

synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(TOP_BUILD)/synth
	cd $(PROJECT_ROOT) && $(GATESYN) tools/synth.tcl l1d $@ $(TOP_SDC) $(TOP_BUILD)/synth/reports \
	  -blackbox l1d_slice $(TOP_SOURCES) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(TOP_BUILD)/synth/synth.log

# a new netlist starts the flow again from its first stage
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-6]_*.odb $(TOP_RESULTS)/[1-6]_*.sdc
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.v
	cp $< $@

floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

globalplace: floorplan
	$(FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW) place

# timing repair on the placed design, ahead of the clock tree
placerepair: place
	$(FLOW) $(TOP_RESULTS)/3_6_place_repair_timing.odb

# one step again from the saved database of the step before, for example redo-3_3_place_gp
redo-%:
	$(FLOW) do-$*
