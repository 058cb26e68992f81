# Finding L3: where the flow's own timing of a routed top parts from sign-off's. Each variant times the
# top's final DEF in the functional mode at SS and FF, one session a corner, and changes one input
# against sign-off's way of reading it:
#   signoff       OpenROAD's timer, the hand-off parasitics (OpenRCX on the DEF), the project's SDC
#   router_spef   the router's own extraction of its database (the final SPEF of the flow)
#   flow_sdc      the flow's written SDC of the final stage, with its own port reference pins
#   router_timer  the router's timer (laypnr) with the flow's table delay setting
#   router_joint  the router's timer without that setting (tied gate inputs switch together)
# The flow's own figure is its final report's. Not part of make signoff:
#   make -f tools/timing_gap.mk -j5 [GAP_TOP=build/l1d]
SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
GAP_TOP ?= $(PROJECT_ROOT)/build/l1d
GAP_BUILD ?= $(PROJECT_ROOT)/build/timing_gap
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/l1d_slice/abstract
LEFS = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LEFS = $(SLICE_VIEWS)/l1d_slice.lef $(LEFS)/fakeram_32x46.lef $(LEFS)/fakeram_256x128.lef
LIBERTY = $(PROJECT_ROOT)/build/l1d_eco/liberty
LAYPNR = $(shell command -v laypnr)
OPENROAD = $(shell command -v openroad)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/l1d/config.mk \
  WORK_HOME=$(GAP_BUILD)/flow \
  L1D_SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=2

VARIANTS = signoff router_spef flow_sdc router_timer router_joint
CORNERS = SS FF
REPORTS = $(foreach variant,$(VARIANTS),$(foreach corner,$(CORNERS),$(GAP_BUILD)/$(variant)_$(corner).txt))

corner_spef = $(GAP_TOP)/spef/l1d_$(1).spef
spef_router_spef = $(GAP_TOP)/final/l1d.spef
# the flow's written SDC names the SS library in each set_driving_cell, which an FF session lacks: the
# copy drops that -library, so each corner takes its own BUFx2
sdc_flow_sdc = $(GAP_BUILD)/flow_final.sdc
exe_router_timer = $(LAYPNR)
tcl_router_timer = $(PROJECT_ROOT)/tools/table_delays.tcl
exe_router_joint = $(LAYPNR)

gap_spef = $(or $(spef_$(1)),$(call corner_spef,$(2)))
gap_sdc = $(or $(sdc_$(1)),$(PROJECT_ROOT)/constraints/l1d_func.sdc)
gap_exe = $(or $(exe_$(1)),$(OPENROAD))

.PHONY: all liberty
all: $(GAP_BUILD)/timing_gap.txt
	cat $<

liberty:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/eco.mk liberty

$(GAP_BUILD)/timing_gap.txt: $(REPORTS) $(GAP_TOP)/flow/reports/asap7/l1d/base/6_finish.rpt
	cat $(REPORTS) > $@.new
	test $$(grep -c . $@.new) -eq $$(( 2 * $(words $(REPORTS)) )) || { echo "timing gap: a report is short"; exit 1; }
	line=$$(grep '^worst slack max' $(GAP_TOP)/flow/reports/asap7/l1d/base/6_finish.rpt) || { echo "timing gap: no worst slack in the flow's final report"; exit 1; }; \
	echo "flow_report SS+FF max $${line##* }" >> $@.new
	mv $@.new $@

$(GAP_BUILD)/flow_final.sdc: $(GAP_TOP)/final/l1d.sdc
	mkdir -p $(GAP_BUILD)
	sed -E 's/ -library [^ ]+//' $< > $@.new
	test $$(grep -c -- '-library' $@.new) -eq 0 && test $$(grep -c set_driving_cell $@.new) -gt 0
	mv $@.new $@

# one session a variant and corner
define gap_rule
$(GAP_BUILD)/$(1)_$(2).txt: $(PROJECT_ROOT)/flow/scripts/timing_gap.tcl $(sdc_$(1)) | liberty
	mkdir -p $(GAP_BUILD)/logs
	$(FLOW) run OPENROAD_EXE=$(call gap_exe,$(1)) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/timing_gap.tcl LOG_DIR=$(GAP_BUILD)/logs RUN_LOG_NAME_STEM=$(1)_$(2) \
	  MACRO_LEFS='$(MACRO_LEFS)' GAP_LIBERTY=$(LIBERTY) GAP_LIBS='$$$$($(if $(filter FF,$(2)),FAST,SLOW)_LIB_FILES)' \
	  GAP_DEF=$(GAP_TOP)/final/l1d.def GAP_SPEF=$(call gap_spef,$(1),$(2)) GAP_SDC=$(call gap_sdc,$(1)) \
	  GAP_TIMING_TCL='$(tcl_$(1))' GAP_VARIANT=$(1) GAP_CORNER=$(2) GAP_REPORT=$$@.new > /dev/null \
	  || { tail -20 $(GAP_BUILD)/logs/$(1)_$(2).log; exit 1; }
	test -s $$@.new && mv $$@.new $$@
endef
$(foreach variant,$(VARIANTS),$(foreach corner,$(CORNERS),$(eval $(call gap_rule,$(variant),$(corner)))))
