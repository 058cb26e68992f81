LEVEL ?= l1d_slice
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4

# LEVEL names the configuration (flow/LEVEL/config.mk, build/LEVEL), DESIGN the module that it builds:
# the 1.1 GHz grade's l1d_slice_1100 builds l1d_slice
LEVEL_CONFIG = $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk
LEVEL_BUILD = $(PROJECT_ROOT)/build/$(LEVEL)

# sources, constraints and module as the level's flow configuration names them
level_variable = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(LEVEL_CONFIG) --eval 'level-print: ; @echo $$($(1))' level-print)
LEVEL_SOURCES := $(call level_variable,VERILOG_FILES)
LEVEL_SDC := $(call level_variable,SDC_FILE)
DESIGN := $(call level_variable,DESIGN_NAME)
SYNTH_EFFORT := $(call level_variable,SYNTH_EFFORT)
LEVEL_RESULTS = $(LEVEL_BUILD)/flow/results/asap7/$(DESIGN)/base
LEVEL_NETLIST = $(LEVEL_BUILD)/synth/$(DESIGN).v

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
OPENROAD = openroad

# the barred cells of flow/barred_cells.txt. the platform sets its own list unconditionally, so this one
# goes on the command line. the SDFH flops stay free, so that repair can size the scan flops that the
# floorplan swaps in.
FLOW_DONT_USE := $(shell sed -n 's/^bar //p' $(PROJECT_ROOT)/flow/barred_cells.txt)

# the tree builder spends skew on setup unless a limit bounds it. the slice's budget is 300 ps of
# insertion, and its registers and macros should lie within 30 ps of each other. the sink slew aim at
# the slow corner keeps the typical clock-pin slew under 60 ps.
CTS_ARGS = -repair_clock_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_sink_slew 60

# the flow's check that the layout viewer is installed is a phony prerequisite of the GDS merge, which
# would then run again on every call and write a GDS with a new date: it is taken as done
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LEVEL_CONFIG) \
  CTS_ARGS='$(CTS_ARGS)' \
  WORK_HOME=$(LEVEL_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  CLOCK_TRUNK_TCL=$(PROJECT_ROOT)/tools/clock_trunk_layers.tcl \
  HOLD_REPAIR_TCL=$(PROJECT_ROOT)/tools/hold_repair.tcl \
  FLOW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl \
  SYNTH_NETLIST_FILES=$(LEVEL_NETLIST) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(LEVEL_RESULTS)/1_2_yosys.v -o $(LEVEL_RESULTS)/1_2_yosys.sdc -o check-klayout

.PHONY: synth floorplan globalplace place cts globalroute route finish final handoff abstract views timing stage-timing picture routed-picture

synth: $(LEVEL_NETLIST)

# content stamps (flow/scripts/content_stamp.py): a stage is redone when the content of its inputs
# changes, not their dates, and a stage whose output comes out the same leaves the stages after it
# as they are, so that a second call redoes nothing that is current
STAMPS = $(LEVEL_BUILD)/stamps
STAMP = python3 $(PROJECT_ROOT)/flow/scripts/content_stamp.py
.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(STAMP) $@ --value 'effort $(SYNTH_EFFORT)' $(LEVEL_SOURCES) $(LEVEL_SDC) $(PROJECT_ROOT)/tools/synth.tcl

$(LEVEL_NETLIST): $(STAMPS)/synth
	mkdir -p $(LEVEL_BUILD)/synth
	SYNTH_EFFORT='$(SYNTH_EFFORT)' $(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl $(DESIGN) $@ $(LEVEL_SDC) $(LEVEL_BUILD)/synth/reports $(LEVEL_SOURCES) \
	  > $(LEVEL_BUILD)/synth/synth.log 2>&1 || (tail -20 $(LEVEL_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(LEVEL_BUILD)/synth/synth.log || true

# the flow's inputs: the netlist, the level's configuration with the scripts and constraints that it
# names, the scripts and settings that this file gives the flow, and the thread count
FLOW_INPUTS = $(LEVEL_NETLIST) $(PROJECT_ROOT)/tools/clock_trunk_layers.tcl $(PROJECT_ROOT)/tools/hold_repair.tcl \
  $(PROJECT_ROOT)/tools/table_delays.tcl $(PROJECT_ROOT)/flow/barred_cells.txt
$(STAMPS)/flow: $(LEVEL_NETLIST) FORCE
	$(STAMP) $@ --config $(LEVEL_CONFIG) --value 'cts $(CTS_ARGS)' --value 'dont_use $(FLOW_DONT_USE)' \
	  --value 'threads $(THREADS)' $(FLOW_INPUTS)

# new flow inputs start the flow again from its first stage
$(LEVEL_RESULTS)/1_2_yosys.v $(LEVEL_RESULTS)/1_2_yosys.sdc &: $(STAMPS)/flow
	mkdir -p $(LEVEL_RESULTS)
	rm -f $(LEVEL_RESULTS)/[1-6]_*.odb $(LEVEL_RESULTS)/[1-6]_*.sdc
	cp $(LEVEL_NETLIST) $(LEVEL_RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC) $(LEVEL_RESULTS)/1_2_yosys.sdc

# each stage reads the saved database of the stage before
floorplan: $(LEVEL_RESULTS)/1_2_yosys.v $(LEVEL_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

globalplace: floorplan
	$(FLOW) $(LEVEL_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts

globalroute: cts
	$(FLOW) grt

route: cts
	$(FLOW) route

finish: route
	$(FLOW) finish

# one step again from the saved database of the step before, for example redo-3_3_place_gp
redo-%:
	$(FLOW) do-$*

# DEF and netlist of a stage for the placed checks. the abstract LEF of the level above comes from the
# routed database only (handoff), so a placed run no longer overwrites it.
STAGE ?= 3_place
views:
	mkdir -p $(LEVEL_BUILD)/abstract
	DATABASE=$(LEVEL_RESULTS)/$(STAGE).odb OUTPUT=$(LEVEL_BUILD)/abstract/$(DESIGN) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/scripts/placed_views.tcl \
	  > $(LEVEL_BUILD)/abstract/views.log 2>&1 || (tail -20 $(LEVEL_BUILD)/abstract/views.log; exit 1)

# routed database, DEF, GDS, netlist and parasitics that sign-off and the level above read
FINAL_STAGE ?= 6_final
LEVEL_FINAL = $(LEVEL_BUILD)/final
final: finish
	mkdir -p $(LEVEL_FINAL)
	for kind in odb def gds v spef sdc; do \
	  cmp -s $(LEVEL_RESULTS)/$(FINAL_STAGE).$$kind $(LEVEL_FINAL)/$(DESIGN).$$kind || \
	    cp $(LEVEL_RESULTS)/$(FINAL_STAGE).$$kind $(LEVEL_FINAL)/$(DESIGN).$$kind || exit 1; \
	done

# abstract LEF and one Liberty timing model a corner, each corner in a session of its own. they are
# written afresh when the routed database, its parasitics or the views' scripts and constraints change,
# into a folder of their own, and a view goes into abstract/ only where it differs from the one there,
# so that the level above is laid out again only when a view changed. the abstract alone is written
# from the routed database by the abstract target, to another file with LEVEL_LEF and LEVEL_LEF_LOGS.
# the views' constraints sit beside the level's functional constraints: a base of the same clocks takes
# the released slice's
VIEW_SDC = $(LEVEL_SDC:%_func.sdc=%_views.sdc)
VIEW_CORNERS = slow:SS typical:TT fast:FF
LEVEL_LEF ?= $(LEVEL_BUILD)/abstract/$(DESIGN).lef
LEVEL_LEF_LOGS ?=
VIEW_NEW = $(LEVEL_BUILD)/abstract/new
VIEW_FILES = $(DESIGN).lef $(foreach pair,$(VIEW_CORNERS),$(DESIGN)_$(firstword $(subst :, ,$(pair))).lib)
handoff: final
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk LEVEL=$(LEVEL) spef $(LEVEL_BUILD)/abstract/views.done

$(STAMPS)/views: $(LEVEL_FINAL)/$(DESIGN).odb $(LEVEL_SPEFS) FORCE
	$(STAMP) $@ --value 'corners $(VIEW_CORNERS)' $(LEVEL_FINAL)/$(DESIGN).odb $(LEVEL_SPEFS) $(VIEW_SDC) \
	  $(PROJECT_ROOT)/flow/scripts/slice_timing_view.tcl $(PROJECT_ROOT)/flow/scripts/slice_abstract.tcl \
	  $(PROJECT_ROOT)/tools/table_delays.tcl

$(LEVEL_BUILD)/abstract/views.done: $(STAMPS)/views
	rm -rf $(VIEW_NEW) && mkdir -p $(VIEW_NEW)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk LEVEL=$(LEVEL) abstract LEVEL_LEF=$(VIEW_NEW)/$(DESIGN).lef
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_timing_view.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' VIEW_STAGE=$(FINAL_STAGE) \
	    VIEW_SPEF=$(LEVEL_SPEF_DIR)/$(DESIGN)_$${pair#*:}.spef VIEW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl \
	    VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$(VIEW_NEW)/$(DESIGN)_$$corner.lib > /dev/null || exit 1; \
	done
	for file in $(VIEW_FILES); do \
	  test -s $(VIEW_NEW)/$$file || { echo "$(LEVEL) views: $$file was not written"; exit 1; }; \
	  if cmp -s $(VIEW_NEW)/$$file $(LEVEL_BUILD)/abstract/$$file; then echo "$(LEVEL) views: $$file unchanged"; \
	  else cp $(VIEW_NEW)/$$file $(LEVEL_BUILD)/abstract/$$file && echo "$(LEVEL) views: $$file written"; fi; \
	done
	rm -rf $(VIEW_NEW)
	touch $@

abstract:
	mkdir -p $(dir $(LEVEL_LEF))
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  VIEW_STAGE=$(FINAL_STAGE) VIEW_LEF=$(abspath $(LEVEL_LEF)) $(if $(LEVEL_LEF_LOGS),LOG_DIR=$(abspath $(LEVEL_LEF_LOGS))) > /dev/null

# hand-off parasitics of the routed level, one file a kit corner, extracted from the final DEF by
# OpenRCX with the platform's rules, as sign-off extracts them
LEVEL_SPEF_DIR = $(LEVEL_BUILD)/spef
LEVEL_SPEFS = $(foreach corner,SS TT FF,$(LEVEL_SPEF_DIR)/$(DESIGN)_$(corner).spef)
LEVEL_MACRO_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: spef
spef: $(LEVEL_SPEFS)

$(LEVEL_SPEFS) &: $(LEVEL_FINAL)/$(DESIGN).def $(PROJECT_ROOT)/flow/scripts/handoff_spef.tcl
	mkdir -p $(LEVEL_SPEF_DIR)
	LEVEL=$(DESIGN) DEF=$< MACRO_LEFS='$(LEVEL_MACRO_LEFS)' OUTPUTS='$(LEVEL_SPEFS)' FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(PROJECT_ROOT)/flow/scripts/handoff_spef.tcl \
	  > $(LEVEL_SPEF_DIR)/spef.log 2>&1 || (tail -20 $(LEVEL_SPEF_DIR)/spef.log; exit 1)
	grep '^$(DESIGN) hand-off parasitics: ' $(LEVEL_SPEF_DIR)/spef.log

# worst paths at the slow corner with placement parasitics
timing:
	mkdir -p $(LEVEL_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=$(STAGE)_timing \
	  TIMING_STAGE=$(STAGE) TIMING_REPORT=$(LEVEL_BUILD)/reports/$(STAGE)_timing.txt

# worst setup slack by class of path at a stage (flow/scripts/path_classes.tcl)
.PHONY: path-classes
path-classes:
	mkdir -p $(LEVEL_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=$(STAGE)_classes \
	  CLASS_STAGE=$(STAGE) CLASS_REPORT=$(LEVEL_BUILD)/reports/$(STAGE)_classes.txt > /dev/null
	cat $(LEVEL_BUILD)/reports/$(STAGE)_classes.txt

# the slice's part of each link at a stage, against the outside budgets of its constraints
# (flow/scripts/slice_port_times.tcl), for example PORT_BUDGETS='request=450 ...'
.PHONY: slice-ports
slice-ports:
	mkdir -p $(LEVEL_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_port_times.tcl RUN_LOG_NAME_STEM=$(STAGE)_ports \
	  PORT_STAGE=$(STAGE) PORT_BUDGETS='$(PORT_BUDGETS)' PORT_REPORT=$(LEVEL_BUILD)/reports/$(STAGE)_ports.txt > /dev/null
	cat $(LEVEL_BUILD)/reports/$(STAGE)_ports.txt

# cells, SLVT share and hold buffers of each saved stage (flow/scripts/stage_cells.tcl)
CELLS_STAGES ?= 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
.PHONY: stage-cells
stage-cells:
	mkdir -p $(LEVEL_BUILD)/reports
	printf "%-14s %8s %8s %8s %8s\n" stage cells slvt share hold > $(LEVEL_BUILD)/reports/stage_cells.txt
	for stage in $(CELLS_STAGES); do \
	  CELLS_RESULTS=$(LEVEL_RESULTS) CELLS_STAGE=$$stage CELLS_REPORT=$(LEVEL_BUILD)/reports/stage_cells.txt \
	    $(LAYPNR) -threads 1 -exit $(PROJECT_ROOT)/flow/scripts/stage_cells.tcl > $(LEVEL_BUILD)/reports/stage_cells.log 2>&1 || \
	    { tail -5 $(LEVEL_BUILD)/reports/stage_cells.log; exit 1; }; \
	done
	cat $(LEVEL_BUILD)/reports/stage_cells.txt

# slack by corner, clock arrival and slew at the sinks, worst paths of a stage after the tree; the
# typical corner is loaded too, since the clock-pin slew limit is set there
TIMING_SDC ?= $(STAGE).sdc
stage-timing:
	mkdir -p $(LEVEL_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_stage_timing.tcl RUN_LOG_NAME_STEM=$(STAGE)_stage_timing \
	  TIMING_STAGE=$(STAGE) TIMING_STAGE_SDC=$(TIMING_SDC) TIMING_REPORT=$(LEVEL_BUILD)/reports/$(STAGE)_stage_timing.txt \
	  CORNERS='slow fast typical' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' > /dev/null

# openroad draws the layout, since laypnr draws none
picture:
	mkdir -p $(LEVEL_BUILD)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(LEVEL_BUILD)/abstract/$(DESIGN).def IMAGE=$(LEVEL_BUILD)/reports/$(DESIGN).png \
	  $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/scripts/layout_picture.tcl > $(LEVEL_BUILD)/reports/picture.log 2>&1

routed-picture:
	mkdir -p $(LEVEL_BUILD)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(LEVEL_FINAL)/$(DESIGN).def IMAGE=$(LEVEL_BUILD)/reports/$(DESIGN)_routed.png \
	  $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/scripts/layout_picture.tcl > $(LEVEL_BUILD)/reports/routed_picture.log 2>&1

# cells by origin and stage, hold buffers by the check that needs them with its budget at the fast
# corner, and the sign-off's power by those classes. CELLS_POWER= leaves the power out.
.PHONY: cell-breakdown
CELLS_POWER ?= $(PROJECT_ROOT)/build/signoff/$(LEVEL).full/power/instances.tsv
cell-breakdown:
	OPENROAD_EXE=$(LAYPNR) python3 $(PROJECT_ROOT)/flow/scripts/cell_breakdown.py --level $(DESIGN) \
	  --flow $(LEVEL_BUILD)/flow --def-file $(LEVEL_FINAL)/$(DESIGN).def --spef $(LEVEL_FINAL)/$(DESIGN).spef \
	  --out $(LEVEL_BUILD)/reports/cells
	$(if $(CELLS_POWER),python3 $(PROJECT_ROOT)/flow/scripts/cell_power.py \
	  --level $(DESIGN) $(LEVEL_BUILD)/reports/cells/cells.tsv $(CELLS_POWER) --out $(LEVEL_BUILD)/reports/cells/power.txt)
