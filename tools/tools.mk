LEVEL ?= l1d_slice
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4

LEVEL_CONFIG = $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk
LEVEL_BUILD = $(PROJECT_ROOT)/build/$(LEVEL)
LEVEL_RESULTS = $(LEVEL_BUILD)/flow/results/asap7/$(LEVEL)/base
LEVEL_NETLIST = $(LEVEL_BUILD)/synth/$(LEVEL).v

# sources and constraints as the level's flow configuration names them
level_variable = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(LEVEL_CONFIG) --eval 'level-print: ; @echo $$($(1))' level-print)
LEVEL_SOURCES := $(call level_variable,VERILOG_FILES)
LEVEL_SDC := $(call level_variable,SDC_FILE)

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
OPENROAD = openroad

# the platform sets its own list unconditionally, so this one goes on the command line. DFFHQx4 has no
# scan twin. the SDFH flops stay free, so that repair can size the scan flops that the floorplan swaps in.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_CONFIG) \
  WORK_HOME=$(LEVEL_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(LEVEL_NETLIST) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(LEVEL_RESULTS)/1_2_yosys.v -o $(LEVEL_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan globalplace place cts route finish views timing picture

synth: $(LEVEL_NETLIST)

$(LEVEL_NETLIST): $(LEVEL_SOURCES) $(LEVEL_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(LEVEL_BUILD)/synth
	$(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl $(LEVEL) $@ $(LEVEL_SDC) $(LEVEL_BUILD)/synth/reports $(LEVEL_SOURCES) \
	  > $(LEVEL_BUILD)/synth/synth.log 2>&1 || (tail -20 $(LEVEL_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(LEVEL_BUILD)/synth/synth.log || true

# a new netlist or new constraints start the flow again from its first stage
$(LEVEL_RESULTS)/1_2_yosys.v: $(LEVEL_NETLIST)
	mkdir -p $(LEVEL_RESULTS)
	rm -f $(LEVEL_RESULTS)/[1-6]_*.odb $(LEVEL_RESULTS)/[1-6]_*.sdc
	cp $< $@

$(LEVEL_RESULTS)/1_2_yosys.sdc: $(LEVEL_SDC) $(LEVEL_RESULTS)/1_2_yosys.v
	rm -f $(LEVEL_RESULTS)/[1-6]_*.odb $(LEVEL_RESULTS)/[2-6]_*.sdc $(LEVEL_RESULTS)/1_synth.sdc
	cp $< $@

# each stage reads the saved database of the stage before
floorplan: $(LEVEL_RESULTS)/1_2_yosys.v $(LEVEL_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

globalplace: floorplan
	$(FLOW) $(LEVEL_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

finish: route
	$(FLOW) finish

# one step again from the saved database of the step before, for example redo-3_3_place_gp
redo-%:
	$(FLOW) do-$*

# placed DEF and abstract LEF for the level above
STAGE ?= 3_place
views:
	mkdir -p $(LEVEL_BUILD)/abstract
	DATABASE=$(LEVEL_RESULTS)/$(STAGE).odb OUTPUT=$(LEVEL_BUILD)/abstract/$(LEVEL) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/scripts/placed_views.tcl \
	  > $(LEVEL_BUILD)/abstract/views.log 2>&1 || (tail -20 $(LEVEL_BUILD)/abstract/views.log; exit 1)

# worst paths at the slow corner with placement parasitics
timing:
	mkdir -p $(LEVEL_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=$(STAGE)_timing \
	  TIMING_STAGE=$(STAGE) TIMING_REPORT=$(LEVEL_BUILD)/reports/$(STAGE)_timing.txt

# openroad draws the layout, since laypnr draws none
picture:
	mkdir -p $(LEVEL_BUILD)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(LEVEL_BUILD)/abstract/$(LEVEL).def IMAGE=$(LEVEL_BUILD)/reports/$(LEVEL).png \
	  $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/scripts/layout_picture.tcl > $(LEVEL_BUILD)/reports/picture.log 2>&1
