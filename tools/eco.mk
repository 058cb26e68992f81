# Release 1.3: the wrap stall counter as a functional ECO on release 1.2's routed top, stage by stage
# from saved databases: make -f tools/eco.mk final. The patched sources come from make eco-source, and
# the start is build/l1d/final, which tools/top.mk rebuilds from the frozen scripts.
SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4
ROUTE_THREADS = 8

START = $(PROJECT_ROOT)/build/l1d/final
START_SYNTH = $(PROJECT_ROOT)/build/l1d/synth/l1d.v
ECO_SOURCE = $(PROJECT_ROOT)/build/eco/source
ECO_BUILD = $(PROJECT_ROOT)/build/l1d_eco
ECO_RESULTS = $(ECO_BUILD)/flow/results/asap7/l1d/base
ECO_LOGS = $(ECO_BUILD)/flow/logs/asap7/l1d/base
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_NETLIST = $(ECO_BUILD)/synth/l1d.v
ECO_SOURCES = $(ECO_SOURCE)/rtl/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
TOP_SDC = $(PROJECT_ROOT)/constraints/l1d_func.sdc

# the timing target serves another routed top of the same floorplan, as the 1.1 GHz grade's, with its own
# configuration and constraints: ECO_BUILD=build/l1d_1100 ECO_CONFIG=flow/l1d_1100/config.mk
# ECO_FUNC_SDC=constraints/l1d_1100_func.sdc SLICE_VIEWS=build/l1d_slice_1100/abstract
ECO_CONFIG ?= $(PROJECT_ROOT)/flow/l1d/config.mk
ECO_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/l1d_func.sdc
ECO_SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/l1d_shift.sdc
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/l1d_slice/abstract

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
OPENROAD = $(shell command -v openroad)
FLOW_DONT_USE := $(shell sed -n 's/^bar //p' $(PROJECT_ROOT)/flow/barred_cells.txt)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_CONFIG) \
  WORK_HOME=$(ECO_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  CLOCK_TRUNK_TCL=$(PROJECT_ROOT)/tools/clock_trunk_layers.tcl \
  HOLD_REPAIR_TCL=$(PROJECT_ROOT)/tools/hold_repair.tcl \
  FLOW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl \
  SYNTH_NETLIST_FILES=$(ECO_NETLIST) \
  L1D_SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

LEFS = $(FLOW_HOME)/platforms/asap7/lef
STAGE = $(FLOW) run LOG_DIR=$(ECO_LOGS) ECO_REPORT_DIR=$(ECO_REPORTS)

.PHONY: start start-fault synth cones netlist route repair fill final FORCE

# content stamps (flow/scripts/content_stamp.py): each stage is redone when the content of its inputs
# changes, not their dates, so that a second call redoes nothing that is current
STAMPS = $(ECO_BUILD)/stamps
STAMP = python3 $(PROJECT_ROOT)/flow/scripts/content_stamp.py
SCRIPTS = $(PROJECT_ROOT)/flow/scripts
FORCE:

# the start must be release 1.2's routed top, byte for byte
start:
	$(PROJECT_ROOT)/checks/eco_start.sh $(START) $(PROJECT_ROOT)/eco/start.sha256

# the same check refuses a copy of the start whose DEF differs by one comment line
start-fault:
	rm -rf $(ECO_BUILD)/start_fault && mkdir -p $(ECO_BUILD)/start_fault
	cp $(START)/l1d.v $(START)/l1d.spef $(ECO_BUILD)/start_fault/
	{ cat $(START)/l1d.def; echo "# planted"; } > $(ECO_BUILD)/start_fault/l1d.def
	if $(PROJECT_ROOT)/checks/eco_start.sh $(ECO_BUILD)/start_fault $(PROJECT_ROOT)/eco/start.sha256; then \
	  echo "ECO START FAULT FAIL: the check took a changed DEF"; exit 1; \
	else \
	  echo "ECO START FAULT PASS: the check refused a DEF with one planted line"; \
	fi
	rm -rf $(ECO_BUILD)/start_fault

# the patched RTL, synthesized with the top's own script
synth: $(ECO_NETLIST)

$(STAMPS)/synth: FORCE
	$(STAMP) $@ $(ECO_SOURCES) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl

$(ECO_NETLIST): $(STAMPS)/synth
	mkdir -p $(ECO_BUILD)/synth
	cd $(PROJECT_ROOT) && SYNTH_EFFORT= $(GATESYN) tools/synth.tcl l1d $@ $(TOP_SDC) $(ECO_BUILD)/synth/reports \
	  -blackbox l1d_slice $(ECO_SOURCES) > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(ECO_BUILD)/synth/synth.log

# the fan-in cones of the added and changed registers
cones: $(ECO_BUILD)/cones.tcl

$(STAMPS)/cones: $(ECO_NETLIST) FORCE
	$(STAMP) $@ $(ECO_NETLIST) $(START_SYNTH) $(PROJECT_ROOT)/eco/changed_registers.txt $(SCRIPTS)/eco_cones.py \
	  $(SLICE_VIEWS)/l1d_slice.lef

$(ECO_BUILD)/cones.tcl: $(STAMPS)/cones
	mkdir -p $(ECO_REPORTS)
	python3 $(PROJECT_ROOT)/flow/scripts/eco_cones.py --old $(START_SYNTH) --new $(ECO_NETLIST) \
	  --changed $(PROJECT_ROOT)/eco/changed_registers.txt --out $@ \
	  --lef $(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_VIEWS)/l1d_slice.lef \
	  > $(ECO_REPORTS)/cones.txt || (cat $(ECO_REPORTS)/cones.txt; rm -f $@; exit 1)
	head -1 $(ECO_REPORTS)/cones.txt

# the cones placed beside their leaves with every start cell locked, and routed globally. the stage
# follows the start's digests rather than its files' dates, and checks the start first.
netlist: $(ECO_RESULTS)/eco_1_netlist.odb

$(STAMPS)/netlist: $(ECO_BUILD)/cones.tcl FORCE
	$(STAMP) $@ --config $(PROJECT_ROOT)/flow/l1d/config.mk --value 'dont_use $(FLOW_DONT_USE)' --value 'threads $(THREADS)' \
	  $(ECO_BUILD)/cones.tcl $(PROJECT_ROOT)/eco/start.sha256 $(SCRIPTS)/eco_netlist.tcl $(PROJECT_ROOT)/tools/clock_trunk_layers.tcl \
	  $(PROJECT_ROOT)/tools/hold_repair.tcl $(PROJECT_ROOT)/tools/table_delays.tcl $(SLICE_VIEWS)/l1d_slice.lef

$(ECO_RESULTS)/eco_1_netlist.odb: $(STAMPS)/netlist
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/eco.mk start
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $@
	cp $(START)/l1d.sdc $(ECO_RESULTS)/eco.sdc
	$(STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_1_netlist \
	  ECO_START=$(START)/l1d.odb ECO_CONES=$(ECO_BUILD)/cones.tcl ECO_REPORT=$(ECO_REPORTS)/netlist.txt ECO_OUTPUT=$@ > /dev/null
	test -s $@ || (tail -20 $(ECO_LOGS)/eco_1_netlist.log; exit 1)
	grep '^eco: ' $(ECO_REPORTS)/netlist.txt

# detailed routing of the touched nets
route: $(ECO_RESULTS)/eco_2_route.odb

$(STAMPS)/route: $(ECO_RESULTS)/eco_1_netlist.odb FORCE
	$(STAMP) $@ --value 'threads $(ROUTE_THREADS)' $< $(SCRIPTS)/eco_route.tcl

$(ECO_RESULTS)/eco_2_route.odb: $(STAMPS)/route
	rm -f $@
	$(STAGE) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_INPUT=$(ECO_RESULTS)/eco_1_netlist.odb ECO_DRC=$(ECO_REPORTS)/route_drc.rpt ECO_OUTPUT=$@ > /dev/null
	test -s $@ || (tail -20 $(ECO_LOGS)/eco_2_route.log; exit 1)
	grep 'eco route:' $(ECO_LOGS)/eco_2_route.log

# timing of one stage in four sessions of a mode and a corner each, as sign-off times them: OpenROAD's
# timer on the stage's DEF, with the parasitics that OpenRCX extracts from it as sign-off does (the
# router's own extraction of its database read hold at FF 7 ps better). ECO_STAGE=NAME times NAME.odb of
# the results folder into reports/timing_NAME
ECO_MACRO_LEFS = $(SLICE_VIEWS)/l1d_slice.lef $(LEFS)/fakeram_32x46.lef $(LEFS)/fakeram_256x128.lef

# the kit's clock gate passes no rising edge while its test enable holds it open, because the condition
# of its falling-only arc disables the default arc, so the registers behind the 87 gates go untimed in
# the shift mode. the timing sessions read copies of the register libraries without that condition.
ECO_LIBERTY = $(ECO_BUILD)/liberty
ECO_SEQ_LIBS = $(foreach vt,LVT RVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
.PHONY: liberty
liberty: $(addprefix $(ECO_LIBERTY)/,$(ECO_SEQ_LIBS))

$(ECO_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(ECO_LIBERTY)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	if cmp -s $< $@.new; then echo "eco: no clock gate arc to mend in $<"; rm -f $@.new; exit 1; fi
	mv $@.new $@
ECO_STAGE ?= 6_final
.PHONY: timing
timing: liberty
	mkdir -p $(ECO_REPORTS)/timing_$(ECO_STAGE)
	rm -f $(ECO_RESULTS)/$(ECO_STAGE)_eco.def $(ECO_RESULTS)/$(ECO_STAGE)_eco.spef
	$(STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(ECO_STAGE) \
	  ECO_INPUT=$(ECO_RESULTS)/$(ECO_STAGE).odb ECO_DEF=$(ECO_RESULTS)/$(ECO_STAGE)_eco.def > /dev/null
	test -s $(ECO_RESULTS)/$(ECO_STAGE)_eco.def || (tail -20 $(ECO_LOGS)/eco_extract_$(ECO_STAGE).log; exit 1)
	LEVEL=l1d DEF=$(ECO_RESULTS)/$(ECO_STAGE)_eco.def MACRO_LEFS='$(ECO_MACRO_LEFS)' OUTPUTS=$(ECO_RESULTS)/$(ECO_STAGE)_eco.spef \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(THREADS) $(PROJECT_ROOT)/flow/scripts/handoff_spef.tcl \
	  > $(ECO_LOGS)/eco_spef_$(ECO_STAGE).log 2>&1 || (tail -20 $(ECO_LOGS)/eco_spef_$(ECO_STAGE).log; exit 1)
	rm -f $(ECO_REPORTS)/timing_$(ECO_STAGE)/*.txt
	for mode in func shift; do for corner in SS FF; do \
	  libs='$$(SLOW_LIB_FILES)'; [ $$corner = FF ] && libs='$$(FAST_LIB_FILES)'; \
	  sdc=$(ECO_FUNC_SDC); [ $$mode = shift ] && sdc=$(ECO_SHIFT_SDC); \
	  $(STAGE) NUM_CORES=2 OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_timing.tcl \
	    RUN_LOG_NAME_STEM=eco_timing_$(ECO_STAGE)_$${mode}_$$corner MACRO_LEFS='$(ECO_MACRO_LEFS)' ECO_LIBERTY=$(ECO_LIBERTY) \
	    ECO_LIBS="$$libs" ECO_DEF=$(ECO_RESULTS)/$(ECO_STAGE)_eco.def ECO_SPEF=$(ECO_RESULTS)/$(ECO_STAGE)_eco.spef \
	    ECO_SDC=$$sdc ECO_MODE=$$mode ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_SLEW_PS=$(ECO_SLEW_PS) \
	    ECO_REPORT=$(ECO_REPORTS)/timing_$(ECO_STAGE)/$${mode}_$$corner.txt > /dev/null & \
	done; done; wait
	for mode in func shift; do for corner in SS FF; do \
	  file=$(ECO_REPORTS)/timing_$(ECO_STAGE)/$${mode}_$$corner.txt; \
	  grep -q '^worst min' $$file 2>/dev/null || { tail -20 $(ECO_LOGS)/eco_timing_$(ECO_STAGE)_$${mode}_$$corner.log; exit 1; }; \
	  grep '^worst' $$file | sed "s/^/$$mode $$corner /"; \
	done; done
	rm -f $(ECO_RESULTS)/$(ECO_STAGE)_eco.def

# hold and setup repair on the extracted wires, limited to what the change touched, and routed again,
# up to three rounds. touched paths are repaired up to 40 ps past zero, the release's setup bar of
# 31.1 ps with room for the 5 ps by which the ECO's timing may differ from sign-off's.
ECO_SETUP_PS = 40
# a BUFx2 ahead of the first added scan flop gave 11 to 18 ps at FF
ECO_HOLD_STEP_PS = 12
# the flow's own slew aim at the slow corner: the 0.32 ns limit less the 15% by which sign-off's
# extraction read long nets slower (flow/l1d/config.mk). a fan-out of 31 in the counter's cone came to
# 0.353 ns.
ECO_SLEW_PS = 270
repair: $(ECO_RESULTS)/eco_3_repair.odb

$(STAMPS)/repair: $(ECO_RESULTS)/eco_2_route.odb $(addprefix $(ECO_LIBERTY)/,$(ECO_SEQ_LIBS)) FORCE
	$(STAMP) $@ --value 'setup $(ECO_SETUP_PS) hold step $(ECO_HOLD_STEP_PS) slew $(ECO_SLEW_PS) threads $(ROUTE_THREADS)' \
	  $< $(SCRIPTS)/eco_repair.tcl $(SCRIPTS)/eco_timing.tcl $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/handoff_spef.tcl \
	  $(PROJECT_ROOT)/constraints/l1d_func.sdc $(PROJECT_ROOT)/constraints/l1d_shift.sdc $(addprefix $(ECO_LIBERTY)/,$(ECO_SEQ_LIBS))

$(ECO_RESULTS)/eco_3_repair.odb: $(STAMPS)/repair
	rm -rf $@ $(ECO_REPORTS)/repair.txt $(ECO_REPORTS)/timing_eco_*
	stage=eco_2_route; \
	for round in 1 2 3; do \
	  $(MAKE) -s --no-print-directory -f $(PROJECT_ROOT)/tools/eco.mk timing ECO_BUILD=$(ECO_BUILD) ECO_STAGE=$$stage \
	    | sed "s/^/round $$round: /" | tee -a $(ECO_REPORTS)/repair.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if ! cat $(ECO_REPORTS)/timing_$$stage/*.txt | grep -qE '^(hold|setup|slew) '; then break; fi; \
	  $(STAGE) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair_$$round \
	    ECO_LIBS='$$(SLOW_LIB_FILES)' ECO_INPUT=$(ECO_RESULTS)/$$stage.odb ECO_SPEF=$(ECO_RESULTS)/$${stage}_eco.spef \
	    ECO_TIMING="$$(ls $(ECO_REPORTS)/timing_$$stage/*.txt)" ECO_SETUP_PS=$(ECO_SETUP_PS) ECO_HOLD_STEP_PS=$(ECO_HOLD_STEP_PS) ECO_SLEW_PS=$(ECO_SLEW_PS) ECO_REPORT=$(ECO_REPORTS)/repair.txt \
	    ECO_DRC=$(ECO_REPORTS)/repair_drc.rpt ECO_OUTPUT=$(ECO_RESULTS)/eco_3_repair_$$round.odb > /dev/null; \
	  test -s $(ECO_RESULTS)/eco_3_repair_$$round.odb || { tail -20 $(ECO_LOGS)/eco_3_repair_$$round.log; exit 1; }; \
	  stage=eco_3_repair_$$round; \
	done; \
	if [ ! -d $(ECO_REPORTS)/timing_$$stage ]; then \
	  $(MAKE) -s --no-print-directory -f $(PROJECT_ROOT)/tools/eco.mk timing ECO_BUILD=$(ECO_BUILD) ECO_STAGE=$$stage \
	    | sed "s/^/after the last round: /" | tee -a $(ECO_REPORTS)/repair.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	fi; \
	cp $(ECO_RESULTS)/$$stage.odb $@
	grep 'eco repair' $(ECO_REPORTS)/repair.txt || true

# fill, then the flow's own final report, parasitics and GDS merge
fill: $(ECO_RESULTS)/6_1_fill.odb

$(STAMPS)/fill: $(ECO_RESULTS)/eco_3_repair.odb FORCE
	$(STAMP) $@ $< $(SCRIPTS)/eco_fill.tcl

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/fill
	rm -f $@
	$(STAGE) RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=eco_4_fill \
	  ECO_INPUT=$(ECO_RESULTS)/eco_3_repair.odb ECO_OUTPUT=$@ > /dev/null
	test -s $@ || (tail -20 $(ECO_LOGS)/eco_4_fill.log; exit 1)
	cp $(ECO_RESULTS)/eco.sdc $(ECO_RESULTS)/6_1_fill.sdc

ECO_FINAL = $(ECO_BUILD)/final
final: $(ECO_REPORTS)/timing_final.txt

$(STAMPS)/final: $(ECO_RESULTS)/6_1_fill.odb FORCE
	$(STAMP) $@ $< $(PROJECT_ROOT)/build/l1d_slice/final/l1d_slice.gds

$(ECO_REPORTS)/timing_final.txt: $(STAMPS)/final
	rm -rf $@ $(ECO_RESULTS)/6_final.* $(ECO_REPORTS)/timing_6_final
	cp $(ECO_RESULTS)/eco.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) do-6_report do-gds ADDITIONAL_GDS=$(PROJECT_ROOT)/build/l1d_slice/final/l1d_slice.gds > $(ECO_LOGS)/eco_5_final.log 2>&1 || \
	  (tail -20 $(ECO_LOGS)/eco_5_final.log; exit 1)
	mkdir -p $(ECO_FINAL)
	for kind in odb def gds v spef sdc; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/l1d.$$kind || cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/l1d.$$kind || exit 1; \
	done
	$(MAKE) -s --no-print-directory -f $(PROJECT_ROOT)/tools/eco.mk timing ECO_BUILD=$(ECO_BUILD) ECO_STAGE=6_final \
	  > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@
