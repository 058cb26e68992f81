# Release 1.5: the counter hold made in metal only on the routed top of the base (l1d_base), stage by
# stage: make -f tools/hold.mk final. The patched sources come from make hold-source, and the start is
# build/l1d_base/final, which must match eco/hold/start.sha256. Every file goes under build/l1d_metal.
SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4
ROUTE_THREADS = 8

HOLD_SOURCE ?= $(PROJECT_ROOT)/build/hold/source
METAL_BUILD ?= $(PROJECT_ROOT)/build/l1d_metal
METAL_CONFIG = $(PROJECT_ROOT)/flow/l1d_metal/config.mk
BASE ?= $(PROJECT_ROOT)/build/l1d_base/final
BASE_DIGESTS = $(PROJECT_ROOT)/eco/hold/start.sha256
SLICE_BUILD = $(PROJECT_ROOT)/build/l1d_slice_base
SLICE_VIEWS = $(SLICE_BUILD)/abstract
HOLD_SOURCES = $(HOLD_SOURCE)/rtl/l1d_pkg.sv $(filter-out %/l1d_pkg.sv,$(sort $(wildcard $(HOLD_SOURCE)/rtl/*.sv)))
FUNC_SDC = $(PROJECT_ROOT)/constraints/l1d_func.sdc
SHIFT_SDC = $(PROJECT_ROOT)/constraints/l1d_shift.sdc

# the layers of the change, from its flow configuration
metal_variable = $(shell env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s --no-print-directory -f $(METAL_CONFIG) --eval 'metal-print: ; @echo $$($(1))' metal-print)
BOTTOM_LAYER := $(call metal_variable,METAL_MIN_LAYER)
TOP_LAYER := $(call metal_variable,METAL_MAX_LAYER)

GATESYN = gatesyn
LAYPNR = $(shell command -v laypnr)
OPENROAD = $(shell command -v openroad)
FLOW_DONT_USE := $(shell sed -n 's/^bar //p' $(PROJECT_ROOT)/flow/barred_cells.txt)
SCRIPTS = $(PROJECT_ROOT)/flow/scripts
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEFS = $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF = $(LEFS)/asap7_tech_1x_201209.lef
MACRO_LEFS = $(SLICE_VIEWS)/l1d_slice.lef $(LEFS)/fakeram_32x46.lef $(LEFS)/fakeram_256x128.lef

METAL_RESULTS = $(METAL_BUILD)/flow/results/asap7/l1d/base
METAL_LOGS = $(METAL_BUILD)/flow/logs/asap7/l1d/base
METAL_REPORTS = $(METAL_BUILD)/reports
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(METAL_CONFIG) \
  WORK_HOME=$(METAL_BUILD)/flow \
  OPENROAD_EXE=$(LAYPNR) \
  CLOCK_TRUNK_TCL=$(PROJECT_ROOT)/tools/clock_trunk_layers.tcl \
  HOLD_REPAIR_TCL=$(PROJECT_ROOT)/tools/hold_repair.tcl \
  FLOW_TIMING_TCL=$(PROJECT_ROOT)/tools/table_delays.tcl \
  L1D_SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o check-klayout
STAGE = $(FLOW) run LOG_DIR=$(METAL_LOGS)

.PHONY: start start-fault synth map apply equiv equiv-fault check route route-fault liberty timing repair final FORCE
.DELETE_ON_ERROR:
FORCE:

# content stamps (flow/scripts/content_stamp.py): each stage is redone when the content of its inputs
# changes, not their dates, so that a second call redoes nothing that is current
STAMPS = $(METAL_BUILD)/stamps
STAMP = python3 $(SCRIPTS)/content_stamp.py

# the start must be the base's routed top, byte for byte
start:
	$(PROJECT_ROOT)/checks/metal_start.sh $(BASE) $(BASE_DIGESTS)

# the same check refuses a copy of the start whose DEF differs by one comment line
start-fault:
	rm -rf $(METAL_BUILD)/start_fault && mkdir -p $(METAL_BUILD)/start_fault
	cp $(BASE)/l1d.v $(METAL_BUILD)/start_fault/
	{ cat $(BASE)/l1d.def; echo "# planted"; } > $(METAL_BUILD)/start_fault/l1d.def
	if $(PROJECT_ROOT)/checks/metal_start.sh $(METAL_BUILD)/start_fault $(BASE_DIGESTS); then \
	  echo "METAL START FAULT FAIL: the check took a changed DEF"; exit 1; \
	else \
	  echo "METAL START FAULT PASS: the check refused a DEF with one planted line"; \
	fi
	rm -rf $(METAL_BUILD)/start_fault

# the patched RTL, synthesized with the top's own script
METAL_NETLIST = $(METAL_BUILD)/synth/l1d.v
synth: $(METAL_NETLIST)

$(STAMPS)/synth: FORCE
	@test -f $(HOLD_SOURCE)/rtl/l1d.sv || { echo "hold: no patched sources in $(HOLD_SOURCE)"; exit 1; }
	$(STAMP) $@ $(HOLD_SOURCES) $(FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl

$(METAL_NETLIST): $(STAMPS)/synth
	mkdir -p $(METAL_BUILD)/synth
	cd $(PROJECT_ROOT) && SYNTH_EFFORT= $(GATESYN) tools/synth.tcl l1d $@ $(FUNC_SDC) $(METAL_BUILD)/synth/reports \
	  -blackbox l1d_slice $(HOLD_SOURCES) > $(METAL_BUILD)/synth/synth.log 2>&1 || (tail -20 $(METAL_BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(METAL_BUILD)/synth/synth.log || true

# the change's logic on the base's spares: the odb edits, the nets to route and the report. the stage
# follows the start's digests and checks the start before it reads it.
MAP = $(METAL_BUILD)/map
MAP_LIBERTY = $(foreach vt,LVT RVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MAP_LEFS = $(LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_VIEWS)/l1d_slice.lef
map: $(MAP)/hold_eco_edits.tcl

$(STAMPS)/map: $(METAL_NETLIST) FORCE
	$(STAMP) $@ $(METAL_NETLIST) $(BASE_DIGESTS) $(BASE)/l1d.v $(BASE)/l1d.def $(SCRIPTS)/hold_eco_map.py $(MAP_LEFS) $(MAP_LIBERTY)

$(MAP)/hold_eco_edits.tcl: $(STAMPS)/map
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk start
	rm -rf $(MAP) && mkdir -p $(MAP)
	python3 $(SCRIPTS)/hold_eco_map.py --new $(METAL_NETLIST) --base $(BASE)/l1d.v --def $(BASE)/l1d.def \
	  --liberty $(MAP_LIBERTY) --lef $(MAP_LEFS) --out $(MAP) > $(MAP)/map.log 2>&1 || (tail -20 $(MAP)/map.log; exit 1)
	grep -E '^(new registers|mapped|Connections changed)' $(MAP)/map.log

# the edits applied to a copy of the base's DEF, for the proof ahead of routing
APPLIED = $(METAL_BUILD)/applied
apply: $(APPLIED)/l1d.def

$(APPLIED)/l1d.def: $(MAP)/hold_eco_edits.tcl $(SCRIPTS)/hold_eco_apply.tcl
	rm -rf $(APPLIED) && mkdir -p $(APPLIED)
	HOLD_BASE_DEF=$(BASE)/l1d.def HOLD_EDITS=$< HOLD_OUTPUT=$(APPLIED) MACRO_LEFS='$(SLICE_VIEWS)/l1d_slice.lef' \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(SCRIPTS)/hold_eco_apply.tcl \
	  > $(APPLIED)/apply.log 2>&1 || (tail -20 $(APPLIED)/apply.log; exit 1)
	grep '^hold eco:' $(APPLIED)/apply.log

# the edited netlist against the patched RTL's synthesized netlist, by sign-off's equivalence item on a
# scratch copy of the change's configuration whose files are the two netlists
EQUIV_DEF ?= $(APPLIED)/l1d.def
EQUIV_OUT ?= $(METAL_BUILD)/equiv
relative = $(patsubst $(PROJECT_ROOT)/%,%,$(1))
equiv: $(EQUIV_DEF)
	awk '/^\[/ { skip = ($$0 == "[files]") } !skip' $(PROJECT_ROOT)/signoff/l1d_metal.toml > $(METAL_BUILD)/l1d_metal_equiv.toml
	printf '\n[files]\nsynth = "%s"\ndef = "%s"\n' $(call relative,$(METAL_NETLIST)) $(call relative,$(EQUIV_DEF)) \
	  >> $(METAL_BUILD)/l1d_metal_equiv.toml
	cd $(PROJECT_ROOT) && signoff run $(call relative,$(METAL_BUILD))/l1d_metal_equiv.toml --only equiv -j $(THREADS) \
	  --out $(call relative,$(EQUIV_OUT)) -v | tee $(EQUIV_OUT).log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^PASS  *equiv' $(EQUIV_OUT).log

# the same proof refuses edits that leave one changed register on its old net
EQUIV_FAULT = $(METAL_BUILD)/equiv_fault
equiv-fault: $(MAP)/hold_eco_edits.tcl $(SCRIPTS)/hold_eco_apply.tcl
	rm -rf $(EQUIV_FAULT) && mkdir -p $(EQUIV_FAULT)/applied
	awk '!dropped && /^hold_eco_reconnect \$$block \{/ && !/^hold_eco_reconnect \$$block \{spare_/ { dropped = $$0; next } \
	  { print } END { if (!dropped) exit 1; print "# dropped: " dropped > "/dev/stderr" }' $< > $(EQUIV_FAULT)/hold_eco_edits.tcl
	HOLD_BASE_DEF=$(BASE)/l1d.def HOLD_EDITS=$(EQUIV_FAULT)/hold_eco_edits.tcl HOLD_OUTPUT=$(EQUIV_FAULT)/applied \
	  MACRO_LEFS='$(SLICE_VIEWS)/l1d_slice.lef' FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(SCRIPTS)/hold_eco_apply.tcl \
	  > $(EQUIV_FAULT)/apply.log 2>&1 || (tail -20 $(EQUIV_FAULT)/apply.log; exit 1)
	if $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk equiv EQUIV_DEF=$(EQUIV_FAULT)/applied/l1d.def \
	  EQUIV_OUT=$(EQUIV_FAULT)/signoff > $(EQUIV_FAULT)/equiv.log 2>&1; then \
	  echo "HOLD EQUIV FAULT FAIL: the proof took edits with one changed register left on its old net"; exit 1; \
	elif grep -q "next states differ" $(EQUIV_FAULT)/equiv.log; then \
	  grep -E '^ *(fail|error) ' $(EQUIV_FAULT)/equiv.log; \
	  echo "HOLD EQUIV FAULT PASS: the proof refused edits with one changed register left on its old net"; \
	else \
	  tail -20 $(EQUIV_FAULT)/equiv.log; echo "HOLD EQUIV FAULT FAIL: the proof failed, but not at a register's next state"; exit 1; \
	fi

# the mapping, its proof and the proof's fault run, in turn
check:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk equiv
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk equiv-fault

# routing of the change's nets with every other net's wire held, its comparison with the base, and a
# rule check around the changed nets. the session runs in the router, since OpenROAD has no iterator
# over a wire's shapes. the repair below routes its own edits of the base in the same way.
ROUTE = $(METAL_BUILD)/route
ROUTE_SCRIPTS = $(SCRIPTS)/hold_eco_route.tcl $(SCRIPTS)/hold_eco_prune.py $(SCRIPTS)/hold_eco_splice.py \
  $(SCRIPTS)/hold_eco_def.py $(SCRIPTS)/hold_eco_compare.py $(SCRIPTS)/hold_eco_drc.tcl
ROUTE_ENV = FLOW_HOME=$(FLOW_HOME) HOLD_MACRO_LEFS='$(MACRO_LEFS)' HOLD_BOTTOM_LAYER=$(BOTTOM_LAYER) HOLD_TOP_LAYER=$(TOP_LAYER)
route: $(ROUTE)/l1d.def

$(STAMPS)/route: $(MAP)/hold_eco_edits.tcl FORCE
	$(STAMP) $@ --value 'layers $(BOTTOM_LAYER) $(TOP_LAYER) threads $(ROUTE_THREADS)' $(BASE)/l1d.def \
	  $(MAP)/hold_eco_edits.tcl $(MAP)/hold_eco_nets.txt $(MACRO_LEFS) $(ROUTE_SCRIPTS)

# one routing of an edit of the base's DEF into a folder of its own
define route_session
	rm -rf $(2) && mkdir -p $(2)
	$(ROUTE_ENV) HOLD_WORK=$(2)/work HOLD_BASE_DEF=$(BASE)/l1d.def HOLD_EDIT='$(3)' HOLD_NETS='$(4)' \
	  HOLD_DEF=$(2)/l1d.def.new HOLD_NETLIST=$(2)/l1d.v HOLD_REPORT=$(2)/route_report.tsv \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit $(SCRIPTS)/hold_eco_route.tcl > $(2)/route.log 2>&1 || \
	  (tail -20 $(2)/route.log; exit 1)
	grep '^hold: ' $(2)/route.log
	python3 $(SCRIPTS)/hold_eco_compare.py --base $(BASE)/l1d.def --new $(2)/l1d.def.new --changed $(2)/work/changed_nets.txt \
	  --rerouted $(2)/work/rerouted.txt --lef $(TECH_LEF) --top-layer $(TOP_LAYER) > $(2)/compare.txt || \
	  (grep FAULT $(2)/compare.txt; tail -1 $(2)/compare.txt; exit 1)
	tail -1 $(2)/compare.txt
	$(ROUTE_ENV) HOLD_DEF=$(2)/l1d.def.new HOLD_DRC_NETS=$(2)/work/changed_nets.txt HOLD_DRC_DIR=$(2)/drc \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit $(SCRIPTS)/hold_eco_drc.tcl > $(2)/drc.log 2>&1 || \
	  (tail -20 $(2)/drc.log; exit 1)
	grep '^hold drc: .* violations around' $(2)/drc.log
	grep -q ', 0 of them on a changed net' $(2)/drc.log
	rm -f $(2)/work/scratch.def
	mv $(2)/l1d.def.new $(1)
endef

$(ROUTE)/l1d.def: $(STAMPS)/route
	$(call route_session,$@,$(ROUTE),$(MAP)/hold_eco_edits.tcl,$(MAP)/hold_eco_nets.txt)

# the comparison refuses planted faults in copies of the routed DEF
route-fault: $(ROUTE)/l1d.def
	python3 $(SCRIPTS)/hold_eco_compare_fault.py --base $(BASE)/l1d.def --new $(ROUTE)/l1d.def \
	  --changed $(ROUTE)/work/changed_nets.txt --rerouted $(ROUTE)/work/rerouted.txt --lef $(TECH_LEF) \
	  --folder $(METAL_BUILD)/route_fault

# timing of a routed DEF in four sessions of a mode and a corner each, as sign-off times it: OpenROAD's
# timer on the DEF, with the parasitics that OpenRCX extracts from it as sign-off does.
# TIMING_DEF=FILE TIMING_NAME=NAME times FILE into reports/timing_NAME.
#
# the kit's clock gate passes no rising edge while its test enable holds it open, because the condition
# of its falling-only arc disables the default arc, so the registers behind the clock gates would go
# untimed in the shift mode. the sessions read copies of the register libraries without that condition.
METAL_LIBERTY = $(METAL_BUILD)/liberty
SEQ_LIBS = $(foreach vt,LVT RVT,$(foreach corner,SS FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
liberty: $(addprefix $(METAL_LIBERTY)/,$(SEQ_LIBS))

$(METAL_LIBERTY)/%.lib: $(NLDM)/%.lib
	mkdir -p $(METAL_LIBERTY)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	if cmp -s $< $@.new; then echo "hold: no clock gate arc to mend in $<"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# the setup target and slew aim that the timing script lists touched paths against, as for the ECO of
# release 1.3; the figures reported are the worst slack of each session
TIMING_SETUP_PS = 40
TIMING_SLEW_PS = 270
TIMING_DEF ?= $(ROUTE)/l1d.def
TIMING_NAME ?= route
TIMING = $(METAL_REPORTS)/timing_$(TIMING_NAME)
timing: liberty
	mkdir -p $(TIMING) $(METAL_BUILD)/timing
	rm -f $(TIMING)/*.txt $(TIMING).txt $(METAL_BUILD)/timing/$(TIMING_NAME).spef
	LEVEL=l1d DEF=$(TIMING_DEF) MACRO_LEFS='$(MACRO_LEFS)' OUTPUTS=$(METAL_BUILD)/timing/$(TIMING_NAME).spef \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(SCRIPTS)/handoff_spef.tcl \
	  > $(TIMING)/spef.log 2>&1 || (tail -20 $(TIMING)/spef.log; exit 1)
	for mode in func shift; do for corner in SS FF; do \
	  libs='$$(SLOW_LIB_FILES)'; [ $$corner = FF ] && libs='$$(FAST_LIB_FILES)'; \
	  sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	  $(FLOW) run NUM_CORES=1 OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(SCRIPTS)/eco_timing.tcl LOG_DIR=$(TIMING) \
	    RUN_LOG_NAME_STEM=$${mode}_$$corner MACRO_LEFS='$(MACRO_LEFS)' ECO_LIBERTY=$(METAL_LIBERTY) \
	    ECO_LIBS="$$libs" ECO_DEF=$(TIMING_DEF) ECO_SPEF=$(METAL_BUILD)/timing/$(TIMING_NAME).spef \
	    ECO_SDC=$$sdc ECO_MODE=$$mode ECO_SETUP_PS=$(TIMING_SETUP_PS) ECO_SLEW_PS=$(TIMING_SLEW_PS) \
	    ECO_REPORT=$(TIMING)/$${mode}_$$corner.txt > /dev/null & \
	done; done; wait
	for mode in func shift; do for corner in SS FF; do \
	  file=$(TIMING)/$${mode}_$$corner.txt; \
	  grep -q '^worst min' $$file 2>/dev/null || { tail -20 $(TIMING)/$${mode}_$$corner.log; exit 1; }; \
	  grep '^worst' $$file | sed "s/^/$$mode $$corner /"; \
	done; done > $(TIMING).txt.new
	mv $(TIMING).txt.new $(TIMING).txt
	cat $(TIMING).txt
	rm -f $(METAL_BUILD)/timing/$(TIMING_NAME).spef

# timing repair on the wires as sign-off extracts them, up to three rounds while an endpoint is under
# zero hold: a free spare buffer goes ahead of each such endpoint (flow/scripts/hold_eco_repair.py), and
# the mapping's edits with the buffers' are routed again from the base as above. setup under zero
# stops the flow, since a metal-only change can neither size nor move a cell.
REPAIR = $(METAL_BUILD)/repair
repair: $(REPAIR)/l1d.def

$(STAMPS)/repair: $(ROUTE)/l1d.def $(addprefix $(METAL_LIBERTY)/,$(SEQ_LIBS)) FORCE
	$(STAMP) $@ --value 'setup $(TIMING_SETUP_PS) slew $(TIMING_SLEW_PS)' $(ROUTE)/l1d.def $(SCRIPTS)/eco_timing.tcl \
	  $(SCRIPTS)/handoff_spef.tcl $(SCRIPTS)/hold_eco_repair.py $(FUNC_SDC) $(SHIFT_SDC) $(SLICE_VIEWS)/l1d_slice_slow.lib \
	  $(SLICE_VIEWS)/l1d_slice_fast.lib $(addprefix $(METAL_LIBERTY)/,$(SEQ_LIBS))

$(REPAIR)/round_%/l1d.def: $(REPAIR)/edits_%.tcl $(REPAIR)/nets_%.txt
	$(call route_session,$@,$(REPAIR)/round_$*,$(REPAIR)/edits_$*.tcl,$(REPAIR)/nets_$*.txt)

$(REPAIR)/l1d.def: $(STAMPS)/repair
	rm -rf $(REPAIR) $(METAL_REPORTS)/timing_repair_* && mkdir -p $(REPAIR)
	layout=$(ROUTE); edits=$(MAP)/hold_eco_edits.tcl; nets=$(MAP)/hold_eco_nets.txt; name=route; \
	for round in 1 2 3 4; do \
	  $(MAKE) -s --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk timing TIMING_DEF=$$layout/l1d.def TIMING_NAME=$$name \
	    | sed "s/^/$$name: /" | tee -a $(REPAIR)/repair.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if grep -E 'worst max -' $(METAL_REPORTS)/timing_$$name.txt; then \
	    echo "hold repair: setup under zero, which a metal-only change cannot repair" | tee -a $(REPAIR)/repair.txt; exit 1; \
	  fi; \
	  if ! cat $(METAL_REPORTS)/timing_$$name/*.txt | grep -q '^hold '; then break; fi; \
	  if [ $$round -eq 4 ]; then echo "hold repair: endpoints still under zero after three rounds" | tee -a $(REPAIR)/repair.txt; exit 1; fi; \
	  python3 $(SCRIPTS)/hold_eco_repair.py --def $$layout/l1d.def --timing $(METAL_REPORTS)/timing_$$name/*.txt \
	    --edits $$edits --nets $$nets --out-edits $(REPAIR)/edits_$$round.tcl --out-nets $(REPAIR)/nets_$$round.txt \
	    | tee -a $(REPAIR)/repair.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk $(REPAIR)/round_$$round/l1d.def || exit 1; \
	  layout=$(REPAIR)/round_$$round; edits=$(REPAIR)/edits_$$round.tcl; nets=$(REPAIR)/nets_$$round.txt; name=repair_$$round; \
	done; \
	if [ $$layout = $(ROUTE) ]; then echo "hold repair: no endpoint under zero, so no repair" | tee -a $(REPAIR)/repair.txt; fi; \
	cp $$layout/work/changed_nets.txt $$layout/work/rerouted.txt $(REPAIR)/ && cp $$layout/l1d.v $(REPAIR)/l1d.v && \
	cp $$layout/l1d.def $@

# the flow's final report, netlist, parasitics and GDS merge with the base slice's GDS, from a database
# read from the routed DEF. the final database stays in the flow's results, where the hand-off views
# read it. the final DEF must hold every shape of the base but the changed nets' own,
# which the comparison checks again.
FINAL = $(METAL_BUILD)/final
SLICE_GDS = $(SLICE_BUILD)/final/l1d_slice.gds
final:
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk start
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk $(METAL_REPORTS)/timing_final.txt

$(STAMPS)/final: $(REPAIR)/l1d.def FORCE
	$(STAMP) $@ --config $(METAL_CONFIG) --value 'dont_use $(FLOW_DONT_USE)' --value 'threads $(THREADS)' \
	  $(REPAIR)/l1d.def $(BASE)/l1d.sdc $(SLICE_GDS) $(SCRIPTS)/hold_eco_database.tcl $(SCRIPTS)/hold_eco_compare.py \
	  $(PROJECT_ROOT)/tools/clock_trunk_layers.tcl $(PROJECT_ROOT)/tools/hold_repair.tcl $(PROJECT_ROOT)/tools/table_delays.tcl

$(FINAL)/l1d.def: $(STAMPS)/final
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) && mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	$(STAGE) RUN_SCRIPT=$(SCRIPTS)/hold_eco_database.tcl RUN_LOG_NAME_STEM=hold_database HOLD_DEF=$(REPAIR)/l1d.def \
	  HOLD_OUTPUT=$(METAL_RESULTS)/6_1_fill.odb > /dev/null
	test -s $(METAL_RESULTS)/6_1_fill.odb || (tail -20 $(METAL_LOGS)/hold_database.log; exit 1)
	cp $(BASE)/l1d.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(BASE)/l1d.sdc $(METAL_RESULTS)/6_final.sdc
	$(FLOW) do-6_report do-gds > $(METAL_LOGS)/hold_final.log 2>&1 || (tail -20 $(METAL_LOGS)/hold_final.log; exit 1)
	mkdir -p $(FINAL)
	for kind in odb def gds v spef sdc; do \
	  test -s $(METAL_RESULTS)/6_final.$$kind || { echo "hold final: no 6_final.$$kind"; exit 1; }; \
	  cmp -s $(METAL_RESULTS)/6_final.$$kind $(FINAL)/l1d.$$kind || cp $(METAL_RESULTS)/6_final.$$kind $(FINAL)/l1d.$$kind || exit 1; \
	done
	python3 $(SCRIPTS)/hold_eco_compare.py --base $(BASE)/l1d.def --new $(FINAL)/l1d.def --changed $(REPAIR)/changed_nets.txt \
	  --rerouted $(REPAIR)/rerouted.txt --lef $(TECH_LEF) --top-layer $(TOP_LAYER) > $(METAL_REPORTS)/compare_final.txt || \
	  (grep FAULT $(METAL_REPORTS)/compare_final.txt; tail -1 $(METAL_REPORTS)/compare_final.txt; exit 1)
	tail -1 $(METAL_REPORTS)/compare_final.txt
	rm -f $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_merged.gds $(addprefix $(METAL_RESULTS)/6_final.,def gds spef)
	touch $@

# the flow's own timing of the final layout, the figures that the own timing check compares with
# sign-off's
$(METAL_REPORTS)/timing_final.txt: $(FINAL)/l1d.def
	$(MAKE) -s --no-print-directory -f $(PROJECT_ROOT)/tools/hold.mk timing TIMING_DEF=$(FINAL)/l1d.def TIMING_NAME=final
