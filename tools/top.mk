# The top, synthesized with the slices as black boxes, since tools.mk builds a level whole.
# The flow runs as in tools.mk: make -f tools/top.mk place
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4

# TOP_LEVEL names the configuration (flow/TOP_LEVEL/config.mk, build/TOP_LEVEL): l1d, the 1.0 GHz
# product, or l1d_1100, the 1.1 GHz grade. the module is l1d in both.
TOP_LEVEL ?= l1d
TOP_CONFIG = $(PROJECT_ROOT)/flow/$(TOP_LEVEL)/config.mk
TOP_BUILD = $(PROJECT_ROOT)/build/$(TOP_LEVEL)
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/l1d/base
TOP_NETLIST = $(TOP_BUILD)/synth/l1d.v

# sources, constraints and slice views as the level's flow configuration names them
top_variable = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(TOP_CONFIG) --eval 'top-print: ; @echo $$($(1))' top-print)
TOP_SOURCES := $(call top_variable,VERILOG_FILES)
TOP_SDC := $(call top_variable,SDC_FILE)
SYNTH_EFFORT := $(call top_variable,SYNTH_EFFORT)

# the slice views: the routed abstract and slow Liberty that the configuration names, or SLICE_VIEWS=DIR
# and SLICE_LIB=FILE for others
ifndef SLICE_VIEWS
SLICE_VIEWS := $(call top_variable,L1D_SLICE_VIEWS)
endif
SLICE_LIB ?= $(SLICE_VIEWS)/l1d_slice_slow.lib
# the slice's configuration, whose build holds those views
SLICE_LEVEL ?= $(notdir $(abspath $(SLICE_VIEWS)/..))

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
FLOW_DONT_USE := $(shell sed -n 's/^bar //p' $(PROJECT_ROOT)/flow/barred_cells.txt)

# the tree balances the top's registers against the slices' own insertion, which their Liberty gives.
# the skew bound keeps the builder from spending skew on setup, and the sink slew aim at the slow
# corner keeps the typical clock-pin slew under 60 ps. with the slices over most of the die the builder
# would give every level double spacing, which the spine's M6 cannot hold beside its supply straps,
# and the router then left trunk lengths on M4 and M5.
CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_sink_slew 60 -apply_ndr none

# the flow's check that the layout viewer is installed is a phony prerequisite of the GDS merge, which
# would then run again on every call and write a GDS with a new date: it is taken as done
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  CTS_ARGS='$(CTS_ARGS)' \
  WORK_HOME=$(TOP_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  CLOCK_TRUNK_TCL=$(PROJECT_ROOT)/tools/clock_trunk_layers.tcl \
  HOLD_REPAIR_TCL=$(PROJECT_ROOT)/tools/hold_repair.tcl \
  FLOW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  L1D_SLICE_VIEWS=$(SLICE_VIEWS) \
  L1D_SLICE_LIB=$(SLICE_LIB) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc -o check-klayout

.PHONY: synth floorplan globalplace place placerepair cts globalroute route finish final handoff abstract views crossings cell-breakdown timing picture

synth: $(TOP_NETLIST)

# content stamps (flow/scripts/content_stamp.py): a stage is redone when the content of its inputs
# changes, not their dates, and a stage whose output comes out the same leaves the stages after it
# as they are, so that a second call redoes nothing that is current
STAMPS = $(TOP_BUILD)/stamps
STAMP = python3 $(PROJECT_ROOT)/flow/scripts/content_stamp.py
.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(STAMP) $@ --value 'effort $(SYNTH_EFFORT)' $(TOP_SOURCES) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl

$(TOP_NETLIST): $(STAMPS)/synth
	mkdir -p $(TOP_BUILD)/synth
	cd $(PROJECT_ROOT) && SYNTH_EFFORT='$(SYNTH_EFFORT)' $(GATESYN) tools/synth.tcl l1d $@ $(TOP_SDC) $(TOP_BUILD)/synth/reports \
	  -blackbox l1d_slice $(TOP_SOURCES) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(TOP_BUILD)/synth/synth.log

# the flow's inputs: the netlist, the configuration with the scripts and constraints that it names, the
# slice's views and GDS, the scripts and settings that this file gives the flow, and the thread count
FLOW_INPUTS = $(TOP_NETLIST) $(SLICE_VIEWS)/l1d_slice.lef $(SLICE_LIB) $(SLICE_VIEWS)/l1d_slice_fast.lib \
  $(call top_variable,ADDITIONAL_GDS) $(PROJECT_ROOT)/tools/clock_trunk_layers.tcl $(PROJECT_ROOT)/tools/hold_repair.tcl \
  $(PROJECT_ROOT)/tools/table_delays.tcl $(PROJECT_ROOT)/flow/barred_cells.txt
$(STAMPS)/flow: $(TOP_NETLIST) FORCE
	$(STAMP) $@ --config $(TOP_CONFIG) --value 'cts $(CTS_ARGS)' --value 'dont_use $(FLOW_DONT_USE)' \
	  --value 'threads $(THREADS)' $(FLOW_INPUTS)

# new flow inputs start the flow again from its first stage
$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc &: $(STAMPS)/flow
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-6]_*.odb $(TOP_RESULTS)/[1-6]_*.sdc
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

globalplace: floorplan
	$(FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

place: floorplan
	$(FLOW) place

# timing repair on the placed design, ahead of the clock tree, which starts from the repaired placement
placerepair: place
	$(FLOW) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	test $(TOP_RESULTS)/3_place.odb -nt $(TOP_RESULTS)/3_6_place_repair_timing.odb || \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb

cts: placerepair
	$(FLOW) cts

globalroute: cts
	$(FLOW) grt

route: cts
	$(FLOW) route

finish: route
	$(FLOW) finish

# routed database, DEF, GDS, netlist and parasitics for sign-off
TOP_FINAL = $(TOP_BUILD)/final
final: finish
	mkdir -p $(TOP_FINAL)
	for kind in odb def gds v spef sdc; do \
	  cmp -s $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/l1d.$$kind || cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/l1d.$$kind || exit 1; \
	done

# abstract LEF, and one Liberty timing model a corner with the clock figures of that corner, each corner in
# a session of its own. they are written afresh when the routed database, its parasitics or the views'
# scripts and constraints change, into a folder of their own, and go into TOP_VIEWS only where they differ.
TOP_VIEWS ?= $(TOP_BUILD)/abstract
TOP_VIEW_SDC = $(TOP_SDC:%_func.sdc=%_views.sdc)
TOP_VIEW_CORNERS = slow:SS typical:TT fast:FF
TOP_VIEW_NEW = $(TOP_VIEWS)/new
TOP_VIEW_FLOW = $(FLOW) run LOG_DIR=$(TOP_VIEWS)/logs VIEW_STAGE=6_final VIEW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl
TOP_VIEW_FILES = l1d.lef $(foreach pair,$(TOP_VIEW_CORNERS),l1d_$(firstword $(subst :, ,$(pair))).lib clock_$(firstword $(subst :, ,$(pair))).txt)
handoff: final
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/top.mk views

abstract:
	mkdir -p $(TOP_VIEWS) $(dir $(TOP_LEF))
	$(TOP_VIEW_FLOW) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  VIEW_LEF=$(TOP_LEF) > /dev/null
	grep '^l1d abstract: ' $(TOP_VIEWS)/logs/handoff_lef.log
TOP_LEF ?= $(TOP_VIEWS)/l1d.lef

views: spef
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/top.mk $(TOP_VIEWS)/views.done

$(TOP_VIEWS)/views.stamp: $(TOP_FINAL)/l1d.odb $(TOP_SPEFS) FORCE
	$(STAMP) $@ --value 'corners $(TOP_VIEW_CORNERS)' $(TOP_FINAL)/l1d.odb $(TOP_SPEFS) $(TOP_VIEW_SDC) \
	  $(SLICE_VIEWS)/l1d_slice.lef $(SLICE_VIEWS)/l1d_slice_slow.lib $(SLICE_VIEWS)/l1d_slice_typical.lib \
	  $(SLICE_VIEWS)/l1d_slice_fast.lib $(PROJECT_ROOT)/flow/scripts/top_abstract.tcl \
	  $(PROJECT_ROOT)/flow/scripts/top_timing_view.tcl $(PROJECT_ROOT)/tools/table_delays.tcl

$(TOP_VIEWS)/views.done: $(TOP_VIEWS)/views.stamp
	rm -rf $(TOP_VIEW_NEW) && mkdir -p $(TOP_VIEW_NEW)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/top.mk abstract TOP_LEF=$(TOP_VIEW_NEW)/l1d.lef
	for pair in $(TOP_VIEW_CORNERS); do \
	  corner=$${pair%:*}; \
	  $(TOP_VIEW_FLOW) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_timing_view.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_SPEF_DIR)/l1d_$${pair#*:}.spef \
	    VIEW_LIB=$(TOP_VIEW_NEW)/l1d_$$corner.lib VIEW_FIGURES=$(TOP_VIEW_NEW)/clock_$$corner.txt > /dev/null || exit 1; \
	  grep -q '^port_registers ahb' $(TOP_VIEW_NEW)/clock_$$corner.txt || exit 1; \
	done
	for file in $(TOP_VIEW_FILES); do \
	  test -s $(TOP_VIEW_NEW)/$$file || { echo "l1d views: $$file was not written"; exit 1; }; \
	  if cmp -s $(TOP_VIEW_NEW)/$$file $(TOP_VIEWS)/$$file; then echo "l1d views: $$file unchanged"; \
	  else cp $(TOP_VIEW_NEW)/$$file $(TOP_VIEWS)/$$file && echo "l1d views: $$file written"; fi; \
	done
	rm -rf $(TOP_VIEW_NEW)
	touch $@

# hand-off parasitics of the routed top, one file a kit corner, extracted from the final DEF by OpenRCX
# with the platform's rules, as sign-off extracts them
TOP_SPEF_DIR = $(TOP_BUILD)/spef
TOP_SPEFS = $(foreach corner,SS TT FF,$(TOP_SPEF_DIR)/l1d_$(corner).spef)
TOP_MACRO_LEFS = $(SLICE_VIEWS)/l1d_slice.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
.PHONY: spef
spef: $(TOP_SPEFS)

$(TOP_SPEFS) &: $(TOP_FINAL)/l1d.def $(PROJECT_ROOT)/flow/scripts/handoff_spef.tcl
	mkdir -p $(TOP_SPEF_DIR)
	LEVEL=l1d DEF=$< MACRO_LEFS='$(TOP_MACRO_LEFS)' OUTPUTS='$(TOP_SPEFS)' FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(PROJECT_ROOT)/flow/scripts/handoff_spef.tcl \
	  > $(TOP_SPEF_DIR)/spef.log 2>&1 || (tail -20 $(TOP_SPEF_DIR)/spef.log; exit 1)
	grep '^l1d hand-off parasitics: ' $(TOP_SPEF_DIR)/spef.log

# nets across the slice rows with their worst slew, on the sign-off's slow extraction of the layout, and
# the top's cells by origin and stage with its hold buffers by the check that needs them
CROSSING_SPEF ?= $(PROJECT_ROOT)/build/signoff/$(TOP_LEVEL).full/parasitics/SS.spef
crossings:
	mkdir -p $(TOP_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/crossing_nets.tcl RUN_LOG_NAME_STEM=crossings \
	  CROSSING_STAGE=6_final CROSSING_SPEF=$(CROSSING_SPEF) CROSSING_REPORT=$(TOP_BUILD)/reports/crossings.tsv > /dev/null
	python3 $(PROJECT_ROOT)/flow/scripts/crossing_summary.py $(TOP_BUILD)/reports/crossings.tsv $(TOP_FINAL)/l1d.def \
	  $(TOP_BUILD)/reports/crossings.txt

# the slice's breakdown runs first, since the whole block's power counts its classes eight times.
# CELLS_POWER= and SLICE_CELLS_POWER= leave the power out.
CELLS_POWER ?= $(PROJECT_ROOT)/build/signoff/$(TOP_LEVEL).full/power/instances.tsv
SLICE_CELLS_POWER ?= $(PROJECT_ROOT)/build/signoff/$(SLICE_LEVEL).full/power/instances.tsv
SLICE_CELLS = $(PROJECT_ROOT)/build/$(SLICE_LEVEL)/reports/cells/cells.tsv
cell-breakdown:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/tools.mk LEVEL=$(SLICE_LEVEL) cell-breakdown CELLS_POWER=$(SLICE_CELLS_POWER)
	OPENROAD_EXE=$(LAYPNR) python3 $(PROJECT_ROOT)/flow/scripts/cell_breakdown.py --level l1d --flow $(TOP_BUILD)/flow \
	  --def-file $(TOP_FINAL)/l1d.def --spef $(TOP_FINAL)/l1d.spef --slice-views $(SLICE_VIEWS) --out $(TOP_BUILD)/reports/cells
	$(if $(CELLS_POWER),python3 $(PROJECT_ROOT)/flow/scripts/cell_power.py --out $(TOP_BUILD)/reports/cells/power.txt \
	  --level l1d $(TOP_BUILD)/reports/cells/cells.tsv $(CELLS_POWER) \
	  $(if $(SLICE_CELLS_POWER),--level l1d_slice $(SLICE_CELLS) $(SLICE_CELLS_POWER)))

# slack by scene, clock arrival and slew, and cell flavors of a stage, at the slow, typical and fast
# corners, with the shift mode at the fast corner
STAGE ?= 6_final
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/l1d_slice_typical.lib
timing:
	mkdir -p $(TOP_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/top_stage_timing.tcl RUN_LOG_NAME_STEM=$(STAGE)_stage_timing \
	  TIMING_STAGE=$(STAGE) TIMING_STAGE_SDC=$(STAGE).sdc TIMING_REPORT=$(TOP_BUILD)/reports/$(STAGE)_timing.txt \
	  CORNERS='slow typical fast' TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' > /dev/null

# worst setup slack by class of path at a stage (flow/scripts/path_classes.tcl)
.PHONY: path-classes
path-classes:
	mkdir -p $(TOP_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/path_classes.tcl RUN_LOG_NAME_STEM=$(STAGE)_classes \
	  CLASS_STAGE=$(STAGE) CLASS_REPORT=$(TOP_BUILD)/reports/$(STAGE)_classes.txt > /dev/null
	cat $(TOP_BUILD)/reports/$(STAGE)_classes.txt

# the top's part of each slice link at a stage, from which the slice's budgets are derived
# (flow/scripts/slice_link_times.tcl)
.PHONY: slice-links
slice-links:
	mkdir -p $(TOP_BUILD)/reports
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/slice_link_times.tcl RUN_LOG_NAME_STEM=$(STAGE)_links \
	  LINK_STAGE=$(STAGE) LINK_REPORT=$(TOP_BUILD)/reports/$(STAGE)_links.txt > /dev/null
	cat $(TOP_BUILD)/reports/$(STAGE)_links.txt

# cells, SLVT share and hold buffers of each saved stage (flow/scripts/stage_cells.tcl)
CELLS_STAGES ?= 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
.PHONY: stage-cells
stage-cells:
	mkdir -p $(TOP_BUILD)/reports
	printf "%-14s %8s %8s %8s %8s\n" stage cells slvt share hold > $(TOP_BUILD)/reports/stage_cells.txt
	for stage in $(CELLS_STAGES); do \
	  CELLS_RESULTS=$(TOP_RESULTS) CELLS_STAGE=$$stage CELLS_REPORT=$(TOP_BUILD)/reports/stage_cells.txt \
	    $(LAYPNR) -threads 1 -exit $(PROJECT_ROOT)/flow/scripts/stage_cells.tcl > $(TOP_BUILD)/reports/stage_cells.log 2>&1 || \
	    { tail -5 $(TOP_BUILD)/reports/stage_cells.log; exit 1; }; \
	done
	cat $(TOP_BUILD)/reports/stage_cells.txt

# openroad draws the routed layout, since laypnr draws none
picture:
	mkdir -p $(TOP_BUILD)/reports
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_FINAL)/l1d.def IMAGE=$(TOP_BUILD)/reports/l1d_routed.png \
	  SLICE_LEF=$(SLICE_VIEWS)/l1d_slice.lef openroad -exit -no_init $(PROJECT_ROOT)/flow/scripts/top_picture.tcl \
	  > $(TOP_BUILD)/reports/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/reports/picture.log; exit 1)

# one step again from the saved database of the step before, for example redo-3_3_place_gp
redo-%:
	$(FLOW) do-$*
