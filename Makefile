SHELL := /bin/bash
SIGNOFF := signoff
LEVELS := l1d_slice l1d

# the released top of the 1.0 GHz product, with spare cells
RELEASE_TOP = build/l1d_base
RELEASE_SIGNOFF = build/signoff/l1d_base.full

# the product that the own checks and the hand-off take: PRODUCT=1000, the 1.0 GHz product with spare
# cells, or PRODUCT=1100, the 1.1 GHz speed grade. TOP_BUILD and TOP_SIGNOFF name another top to judge
# beside the product's slice.
PRODUCT ?= 1000
ifeq ($(PRODUCT),1100)
SLICE_LEVEL = l1d_slice_1100
TOP_LEVEL = l1d_1100
PRODUCT_BUILD = build/l1d_1100
SLICE_FUNC_SDC = constraints/l1d_slice_1100_func.sdc
TOP_FUNC_SDC = constraints/l1d_1100_func.sdc
PRODUCT_TOP = build/l1d_1100
PRODUCT_SIGNOFF = build/signoff/l1d_1100.full
PRODUCT_WORK = _1100
else ifeq ($(PRODUCT),1000)
SLICE_LEVEL = l1d_slice_base
TOP_LEVEL = l1d_base
PRODUCT_BUILD = $(RELEASE_TOP)
SLICE_FUNC_SDC = constraints/l1d_slice_func.sdc
TOP_FUNC_SDC = constraints/l1d_func.sdc
PRODUCT_TOP = $(RELEASE_TOP)
PRODUCT_SIGNOFF = $(RELEASE_SIGNOFF)
PRODUCT_WORK =
else
$(error PRODUCT is 1000 or 1100, not $(PRODUCT))
endif
# a call for one product from within another inherits the caller's exported top, so the top follows
# the product unless the command line names it
ifneq ($(origin TOP_BUILD),command line)
TOP_BUILD := $(PRODUCT_BUILD)
endif
ifneq ($(origin TOP_SIGNOFF),command line)
TOP_SIGNOFF := build/signoff/$(TOP_LEVEL).full
endif
SLICE_BUILD = build/$(SLICE_LEVEL)
SLICE_SIGNOFF = build/signoff/$(SLICE_LEVEL).full
SLICE_SHIFT_SDC = constraints/l1d_slice_shift.sdc
TOP_SHIFT_SDC = constraints/l1d_shift.sdc
export PRODUCT TOP_BUILD TOP_SIGNOFF SLICE_BUILD SLICE_SIGNOFF SLICE_FUNC_SDC SLICE_SHIFT_SDC TOP_FUNC_SDC TOP_SHIFT_SDC

PYTHON_EXE ?= python3

.PHONY: congestion-map all ci pictures signoff signoff-layout own-checks model bench mutants eco early check-placed check-placed-fault check-floorplan check-floorplan-fault slice top signoff

all: top

# model checking of the ordering rules, outside CI
include model/murphi/model.mk

# the project's own checks of what the sign-off command does not measure
include checks/checks.mk
include tests/scan/scan.mk

# the bench of both products' tops, on their patched copies, and coverage and mutants over the whole RTL
# of the 1.0 GHz product, whose copy holds every patch. the released RTL and the copies of releases 1.3
# and 1.5 keep their targets, which are left out of CI to hold it near 20 minutes.
bench: bench-l1d_base bench-l1d_1100

bench-l1d_eco: eco-source

bench-l1d_metal: hold-source

bench-l1d_base bench-l1d_slice_base: ports-source

bench-l1d_1100 bench-l1d_slice_1100: ports-1100-source

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

mutants: mutants-l1d_base

mutants-l1d_eco: eco-source

mutants-l1d_metal: hold-source

mutants-l1d_base: ports-source

mutants-l1d_1100: ports-1100-source

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage,mutants --out build/signoff/$*.mutants

# layout, stage by stage from the saved database of the stage before
slice-%:
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice $*

top-%:
	$(MAKE) -f tools/top.mk $*

# the 1.1 GHz grade's levels, on release 1.3's patched sources
slice_1100-%: ports-1100-source
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice_1100 $*

top_1100-%: ports-1100-source
	$(MAKE) -f tools/top.mk TOP_LEVEL=l1d_1100 $*

slice: slice-place
top: top-place

# equivalence of the placed slice with its RTL
slice-equiv: slice-place
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice views STAGE=3_place
	$(MAKE) -f tools/equiv.mk LEVEL=l1d_slice equiv

# constraints and taps before routing
early-l1d_slice: slice-place
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice views STAGE=3_place
	$(SIGNOFF) run signoff/l1d_slice.toml --early build/l1d_slice/abstract/l1d_slice.def --out build/signoff/l1d_slice.early

early-l1d: top-synth
	$(SIGNOFF) run signoff/l1d.toml --early build/l1d/synth/l1d.v --out build/signoff/l1d.early

early: early-l1d_slice early-l1d

# the placed slice against the floorplan and scan targets, and the check refusing a planted fault
check-floorplan: slice-place
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice views STAGE=3_place
	checks/floorplan_check.sh l1d_slice build/l1d_slice/abstract/l1d_slice.def

check-floorplan-fault: check-floorplan
	checks/floorplan_fault.sh build/l1d_slice/abstract/l1d_slice.def

# the placed slice: every endpoint constrained, macros legal, supplies connected
check-placed: slice-place
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice views STAGE=3_place
	checks/placed_checks.sh l1d_slice build/l1d_slice/abstract/l1d_slice.def constraints/l1d_slice_func.sdc

check-placed-fault: check-placed
	checks/placed_fault.sh build/l1d_slice/abstract/l1d_slice.def constraints/l1d_slice_func.sdc

# layout pictures for the documents, drawn from each level's placed DEF and scaled down
pictures:
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice views STAGE=3_place
	$(MAKE) -f tools/tools.mk LEVEL=l1d views STAGE=3_place
	mkdir -p build/pictures doc/images
	QT_QPA_PLATFORM=offscreen DEF=build/l1d_slice/abstract/l1d_slice.def IMAGE=build/pictures/l1d_slice.png \
	  openroad -exit -no_init flow/scripts/layout_picture.tcl > build/pictures/l1d_slice.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=build/l1d/abstract/l1d.def IMAGE=build/pictures/l1d.png \
	  EXTRA_LEF=build/l1d_slice/abstract/l1d_slice.lef \
	  openroad -exit -no_init flow/scripts/layout_picture.tcl > build/pictures/l1d.log 2>&1
	convert build/pictures/l1d_slice.png -resize 240x doc/images/l1d_slice_placed.png
	convert build/pictures/l1d.png -resize 560x doc/images/l1d_placed.png

# the spare groups of the base, boxed on each level's placed cells
.PHONY: spare-pictures
spare-pictures:
	mkdir -p build/pictures doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} DEF=build/l1d_slice_base/final/l1d_slice.def \
	  IMAGE=build/pictures/l1d_slice_base_spares.png RESOLUTION=0.05 \
	  openroad -exit -no_init flow/scripts/spare_picture.tcl > build/pictures/l1d_slice_base_spares.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} DEF=build/l1d_base/final/l1d.def \
	  EXTRA_LEF=build/l1d_slice_base/abstract/l1d_slice.lef IMAGE=build/pictures/l1d_base_spares.png RESOLUTION=0.1 \
	  openroad -exit -no_init flow/scripts/spare_picture.tcl > build/pictures/l1d_base_spares.log 2>&1
	python3 flow/scripts/spare_marks.py build/l1d_slice_base/final/l1d_slice.def build/pictures/l1d_slice_base_spares.png \
	  0.05 240 doc/images/l1d_slice_base_spares.png
	python3 flow/scripts/spare_marks.py build/l1d_base/final/l1d.def build/pictures/l1d_base_spares.png \
	  0.1 560 doc/images/l1d_base_spares.png

# the global router's overflow over the top's floorplan, from the routed top's global-route report
congestion-map:
	mkdir -p doc/images build/pictures
	$(PYTHON_EXE) flow/scripts/congestion_map.py build/l1d/final/l1d.def build/l1d_slice/abstract/l1d_slice.lef \
	  build/l1d/flow/reports/asap7/l1d/base/congestion.rpt build/pictures/l1d_congestion.png
	convert build/pictures/l1d_congestion.png -resize 560x doc/images/l1d_congestion.png

# the lock and design checks of both products' levels on their patched sources
.PHONY: design-grade
design-grade: ports-1100-source
	$(SIGNOFF) run signoff/l1d_slice_1100.toml --only lock,design --out build/signoff/l1d_slice_1100.design
	$(SIGNOFF) run signoff/l1d_1100.toml --only lock,design --out build/signoff/l1d_1100.design

.PHONY: design-base
design-base: ports-source
	$(SIGNOFF) run signoff/l1d_slice_base.toml --only lock,design --out build/signoff/l1d_slice_base.design
	$(SIGNOFF) run signoff/l1d_base.toml --only lock,design --out build/signoff/l1d_base.design

ci: bench mutants slice-equiv early check-placed check-placed-fault check-floorplan check-floorplan-fault design-grade design-base

# every level of both products from a clean checkout to GDS and hand-off views, the two products side by
# side and each one's stages in turn. every stage follows the content of its inputs, so a second call
# lays out nothing.
signoff-layout:
	$(MAKE) -j2 base grade

# the 1.0 GHz product, slice and top with spare cells
.PHONY: base
base: ports-source
	$(MAKE) -j1 -f tools/tools.mk LEVEL=l1d_slice_base THREADS=7 handoff
	$(MAKE) -j1 -f tools/top.mk TOP_LEVEL=l1d_base THREADS=7 handoff

# the 1.1 GHz speed grade at 909 ps in release 1.2's floorplan
.PHONY: grade
grade: ports-1100-source
	$(MAKE) -j1 -f tools/tools.mk LEVEL=l1d_slice_1100 THREADS=7 handoff
	$(MAKE) -j1 -f tools/top.mk TOP_LEVEL=l1d_1100 THREADS=7 handoff

# the rebuilt layouts of release 1.2's slice and release 1.3's ECO top (make eco) against the committed
# digests of their releases. the fault run plants one comment line in a copy of each release's top DEF,
# which its check must refuse.
RELEASE_DIGESTS = checks/release_1.3.sha256
.PHONY: release-digests release-digests-fault
release-digests:
	status=0; \
	for digests in $(RELEASE_DIGESTS); do checks/release_digest.sh $$digests || status=1; done; \
	exit $$status

release-digests-fault:
	status=0; \
	for digests in $(RELEASE_DIGESTS); do \
	  rm -rf build/checks/digest_fault && mkdir -p build/checks/digest_fault; \
	  top=; \
	  while read -r digest name; do \
	    case $$digest in ''|'#'*) continue ;; esac; \
	    mkdir -p build/checks/digest_fault/$$(dirname $$name) && cp $$name build/checks/digest_fault/$$name || exit 1; \
	    case $$name in */l1d.def) top=$$name ;; esac; \
	  done < $$digests; \
	  if [ -z "$$top" ]; then echo "RELEASE DIGEST FAULT FAIL: $$digests names no top DEF"; status=1; continue; fi; \
	  echo "# planted" >> build/checks/digest_fault/$$top; \
	  if checks/release_digest.sh $$digests build/checks/digest_fault; then \
	    echo "RELEASE DIGEST FAULT FAIL: $$digests took a changed $$top"; status=1; \
	  else \
	    echo "RELEASE DIGEST FAULT PASS: $$digests refused $$top with one planted line"; \
	  fi; \
	done; \
	rm -rf build/checks/digest_fault; \
	exit $$status

# release 1.3: the ECO on release 1.2's routed top, which must equal its committed digests
eco: eco-source
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice handoff
	$(MAKE) -f tools/top.mk final
	$(MAKE) -f tools/eco.mk final

# the own checks of a product, on its released top unless CHECK_TOP_BUILD and CHECK_TOP_SIGNOFF name another
CHECK_TOP_BUILD ?= $(PRODUCT_TOP)
CHECK_TOP_SIGNOFF ?= $(PRODUCT_SIGNOFF)
# the 1.0 GHz product also judges its block's cell power against its bar
OWN_CHECKS = check-rules-l1d_slice check-rules-l1d check-shares check-clock check-faults \
  scan-shift-l1d_slice scan-shift-l1d reset-x-l1d_slice reset-x-l1d flat-timing scan-faults \
  handoff-checks check-abstract-fault check-model-fault check-sdc-fault check-edge-spacing check-edge-spacing-fault \
  wrap-stall-saturation wrap-stall-saturation-fault $(if $(filter 1000,$(PRODUCT)),block-power block-power-fault)
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target TOP_BUILD=$(CHECK_TOP_BUILD) TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF) || status=1; \
	done; \
	exit $$status

# the earliest arrival of each slice input group on the routed top, against the mean clock arrival at the
# slice's registers, from which the slice's minimum input delays are derived (constraints/l1d_slice_budgets.rst)
.PHONY: slice-input-arrivals
ARRIVALS = build/checks/arrivals
ARRIVAL_SIGNOFF ?= build/signoff
slice-input-arrivals:
	mkdir -p $(ARRIVALS)
	for mode in func shift; do for corner in FF SS; do \
	  ARRIVAL_MODE=$$mode ARRIVAL_CORNER=$$corner FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	    ARRIVAL_SLICE_NETLIST=$(ARRIVAL_SIGNOFF)/l1d_slice.full/layout/final.v ARRIVAL_TOP_NETLIST=$(ARRIVAL_SIGNOFF)/l1d.full/layout/final.v \
	    ARRIVAL_SLICE_SPEF=$(ARRIVAL_SIGNOFF)/l1d_slice.full/parasitics/$$corner.spef \
	    ARRIVAL_TOP_SPEF=$(ARRIVAL_SIGNOFF)/l1d.full/parasitics/$$corner.spef ARRIVAL_SDC=constraints/l1d_$$mode.sdc \
	    ARRIVAL_REPORT=$(ARRIVALS)/$${mode}_$$corner.txt sta -no_init -no_splash -threads 2 -exit \
	    flow/scripts/slice_input_arrivals.tcl > $(ARRIVALS)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for mode in func shift; do for corner in FF SS; do test -s $(ARRIVALS)/$${mode}_$$corner.txt || exit 1; done; done
	cat $(ARRIVALS)/*_[FS][FS].txt | awk '$$5 != "none" { key = $$1 " " $$2 " " $$4; \
	  if (!(key in low) || $$5 < low[key]) { low[key] = $$5; at[key] = $$6 } } \
	  END { for (key in low) print key, low[key], at[key] }' | sort > $(ARRIVALS)/earliest.txt
	cat $(ARRIVALS)/earliest.txt

# hand-off views of both products, each in a folder of its own: build/handoff holds the 1.0 GHz
# product's slice and released top, build/handoff_1100 the 1.1 GHz grade's. the top's views are written
# beside its layout, and handoff-checks, one of the own checks, judges them.
.PHONY: handoff handoff-product
HANDOFF_DIR ?= build/handoff$(PRODUCT_WORK)
HANDOFF_TOP_VIEWS ?= $(PRODUCT_TOP)/abstract
RULE_CHECKS ?= build/checks$(PRODUCT_WORK)
handoff: signoff-layout
	$(MAKE) --no-print-directory handoff-product PRODUCT=1000
	$(MAKE) --no-print-directory handoff-product PRODUCT=1100

handoff-product:
	mkdir -p $(HANDOFF_DIR)/l1d_slice $(HANDOFF_DIR)/l1d
	$(MAKE) -f tools/top.mk views TOP_LEVEL=$(TOP_LEVEL) TOP_BUILD=$(abspath $(PRODUCT_TOP)) TOP_VIEWS=$(abspath $(HANDOFF_TOP_VIEWS)) \
	  SLICE_VIEWS=$(abspath $(SLICE_BUILD))/abstract
	for level in l1d_slice l1d; do \
	  folder=$(SLICE_BUILD); [ $$level = l1d ] && folder=$(PRODUCT_TOP); \
	  REPORT=$(RULE_CHECKS)/rule_check_$$level.txt PENDING=$(RULE_CHECKS)/pending.txt \
	    $(MAKE) --no-print-directory check-rules-$$level TOP_BUILD=$(PRODUCT_TOP) || exit 1; \
	  cp $(RULE_CHECKS)/rule_check_$$level.txt $(HANDOFF_DIR)/$$level/rule_check.txt || exit 1; \
	  for kind in gds v; do cp $$folder/final/$$level.$$kind $(HANDOFF_DIR)/$$level/ || exit 1; done; \
	  for corner in SS TT FF; do cp $$folder/spef/$${level}_$$corner.spef $(HANDOFF_DIR)/$$level/ || exit 1; done; \
	done
	cp $(addprefix $(SLICE_BUILD)/abstract/l1d_slice,.lef _slow.lib _typical.lib _fast.lib) $(HANDOFF_DIR)/l1d_slice/
	$(MAKE) --no-print-directory handoff-sdc
	cp $(HANDOFF_TOP_VIEWS)/l1d.lef $(HANDOFF_TOP_VIEWS)/l1d_slow.lib $(HANDOFF_TOP_VIEWS)/l1d_typical.lib \
	  $(HANDOFF_TOP_VIEWS)/l1d_fast.lib $(HANDOFF_DIR)/l1d/
	{ echo "clock figures of the routed l1d in ps, from the timing model sessions (constraints/$(TOP_LEVEL)_views.sdc)"; \
	  for corner in slow typical fast; do echo; cat $(HANDOFF_TOP_VIEWS)/clock_$$corner.txt || exit 1; done; \
	} > $(HANDOFF_DIR)/l1d/clock_figures.txt
	python3 signoff/bump_sources.py --bumps > $(HANDOFF_DIR)/l1d/bumps.csv

# the hand-off views checked: the top's abstract read back, its timing model against the routed netlist
# with the hand-off parasitics of each corner, and each resolved SDC against the original. every check
# runs, and the reports go into the hand-off folders.
.PHONY: handoff-checks
handoff-checks:
	mkdir -p $(HANDOFF_DIR)/checks
	status=0; \
	set -o pipefail; \
	$(MAKE) -s --no-print-directory check-abstract-l1d CHECK_TOP_VIEWS=$(HANDOFF_DIR)/l1d > $(HANDOFF_DIR)/l1d/abstract_check.txt || status=1; \
	$(MAKE) --no-print-directory check-model-l1d CHECK_TOP_VIEWS=$(HANDOFF_DIR)/l1d CHECK_TOP_NETLIST=$(HANDOFF_DIR)/l1d/l1d.v \
	  CHECK_TOP_SPEFS=$(HANDOFF_DIR)/l1d CHECK_SLICE_VIEWS=$(HANDOFF_DIR)/l1d_slice CHECK_WORK=$(HANDOFF_DIR)/checks || status=1; \
	cp $(HANDOFF_DIR)/checks/model_check_*.txt $(HANDOFF_DIR)/l1d/ || status=1; \
	$(MAKE) --no-print-directory check-sdc CHECK_SDC_DIR=$(HANDOFF_DIR) CHECK_WORK=$(HANDOFF_DIR)/checks \
	  CHECK_SLICE_VIEWS=$(HANDOFF_DIR)/l1d_slice | tee $(HANDOFF_DIR)/checks/sdc_check.txt || status=1; \
	for level in l1d_slice l1d; do \
	  grep -E "^SDC CHECK [A-Z]+ $${level}_(func|shift):" $(HANDOFF_DIR)/checks/sdc_check.txt > $(HANDOFF_DIR)/$$level/sdc_check.txt || status=1; \
	done; \
	exit $$status

# each level's constraints with the port references resolved on its routed netlist and parasitics at
# the slow corner, since the originals source the sign-off helper, which an integrator does not have
.PHONY: handoff-sdc
handoff-sdc:
	mkdir -p $(HANDOFF_DIR)/checks
	platform=$${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7; \
	for level in l1d_slice l1d; do \
	  lefs="$$platform/lef/fakeram_256x128.lef $$platform/lef/fakeram_32x46.lef"; \
	  libs="$$platform/lib/NLDM/fakeram_256x128.lib $$platform/lib/NLDM/fakeram_32x46.lib"; \
	  if [ $$level = l1d ]; then \
	    lefs="$$lefs $(HANDOFF_DIR)/l1d_slice/l1d_slice.lef"; \
	    libs="$$libs $(HANDOFF_DIR)/l1d_slice/l1d_slice_slow.lib"; \
	  fi; \
	  for mode in func shift; do \
	    case $$level:$$mode in \
	      l1d_slice:func) sdc=$(SLICE_FUNC_SDC) ;; l1d_slice:shift) sdc=$(SLICE_SHIFT_SDC) ;; \
	      l1d:func) sdc=$(TOP_FUNC_SDC) ;; l1d:shift) sdc=$(TOP_SHIFT_SDC) ;; \
	    esac; \
	    LEVEL=$$level NETLIST=$(HANDOFF_DIR)/$$level/$$level.v SPEF=$(HANDOFF_DIR)/$$level/$${level}_SS.spef \
	      SDC=$$sdc MACRO_LEFS="$$lefs" MACRO_LIBS="$$libs" FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	      OUTPUT=$(HANDOFF_DIR)/$$level/$${level}_$$mode.sdc openroad -no_init -exit -threads 4 flow/scripts/handoff_sdc.tcl \
	      > $(HANDOFF_DIR)/checks/sdc_$${level}_$$mode.log 2>&1 || { tail -5 $(HANDOFF_DIR)/checks/sdc_$${level}_$$mode.log; exit 1; }; \
	    grep "resolved constraints" $(HANDOFF_DIR)/checks/sdc_$${level}_$$mode.log || exit 1; \
	  done; \
	done

# SIGNOFF_FLAGS=--release applies the release bars to every whole run
SIGNOFF_FLAGS ?=
# four configurations, the slice and top of the 1.0 GHz product and of the 1.1 GHz grade, each slice whole
# ahead of its top and one whole run at a time, then every own check of both products. the 1.0 GHz
# product's own checks run beside the grade's sign-off runs, with their output in
# build/own_checks_1000.log, which is printed when they end. every verdict and check runs whatever the
# others give, and the status is non-zero if any failed.
CONFIGURATIONS_1000 = l1d_slice_base l1d_base
CONFIGURATIONS_1100 = l1d_slice_1100 l1d_1100
CONFIGURATIONS = $(CONFIGURATIONS_1000) $(CONFIGURATIONS_1100)
signoff: handoff
	status=0; \
	for configuration in $(CONFIGURATIONS_1000); do \
	  $(SIGNOFF) run signoff/$$configuration.toml $(SIGNOFF_FLAGS) --out build/signoff/$$configuration.full || status=1; \
	done; \
	$(MAKE) own-checks PRODUCT=1000 > build/own_checks_1000.log 2>&1 & own_checks=$$!; \
	for configuration in $(CONFIGURATIONS_1100); do \
	  $(SIGNOFF) run signoff/$$configuration.toml $(SIGNOFF_FLAGS) --out build/signoff/$$configuration.full || status=1; \
	done; \
	wait $$own_checks || status=1; \
	cat build/own_checks_1000.log; \
	$(MAKE) own-checks PRODUCT=1100 || status=1; \
	exit $$status

# the ECO's own checks: its start against release 1.2's digests, with a planted difference refused, and
# the wrap stall count's saturation on the patched RTL and both netlists, with a bad input refused
.PHONY: eco-checks
eco-checks:
	status=0; \
	for target in start start-fault; do \
	  $(MAKE) --no-print-directory -f tools/eco.mk $$target || status=1; \
	done; \
	for target in wrap-stall-saturation wrap-stall-saturation-fault; do \
	  $(MAKE) --no-print-directory $$target WRAP_STALL_SOURCE=build/eco/source WRAP_STALL_DESIGN=designs/l1d_eco.json \
	    WRAP_STALL_SYNTH_NETLIST=build/l1d_eco/synth/l1d.v WRAP_STALL_FINAL_NETLIST=build/l1d_eco/final/l1d.v || status=1; \
	done; \
	exit $$status

# release 1.3: the frozen RTL, reference model, testbench and cases with the patches of eco/ applied, in a
# copy under build/. the copy is made afresh each time and synced by content, so that an unchanged patch
# leaves the stages after it as they are.
ECO_SOURCE = build/eco/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
.PHONY: eco-source
eco-source:
	rm -rf build/eco/patching && mkdir -p build/eco/patching $(ECO_SOURCE)
	cp -r rtl model tb tests build/eco/patching/
	for patch in $(ECO_PATCHES); do \
	  patch -d build/eco/patching -p0 --no-backup-if-mismatch -s -F0 < $$patch || exit 1; \
	done
	rsync -rc --delete build/eco/patching/ $(ECO_SOURCE)/
	rm -rf build/eco/patching

# release 1.5: the counter hold on top of release 1.3, written like eco-source. the patches of eco/ come
# first, then those of eco/hold/ in the order rtl, model, bench and any others sorted by name.
HOLD_SOURCE = build/hold/source
HOLD_FIRST = $(wildcard eco/hold/rtl.patch eco/hold/model.patch eco/hold/bench.patch)
HOLD_PATCHES = $(HOLD_FIRST) $(sort $(filter-out $(HOLD_FIRST),$(wildcard eco/hold/*.patch)))
.PHONY: hold-source
hold-source:
	rm -rf build/hold/patching && mkdir -p build/hold/patching $(HOLD_SOURCE)
	cp -r rtl model tb tests build/hold/patching/
	for patch in $(ECO_PATCHES) $(HOLD_PATCHES); do \
	  patch -d build/hold/patching -p0 --no-backup-if-mismatch -s -F0 < $$patch || exit 1; \
	done
	rsync -rc --delete build/hold/patching/ $(HOLD_SOURCE)/
	rm -rf build/hold/patching

# release 1.6: the mend of the two port faults (eco/ports/) on each product's function, written like
# eco-source. build/ports/source holds the 1.0 GHz product's (the patches of eco/ and eco/hold/, then
# those of eco/ports/), build/ports_1100/source the 1.1 GHz grade's (eco/, then eco/ports/). the patches
# of eco/ports/ come in the order rtl, model, bench and any others sorted by name. each bench reads its
# cases from the copy of release 1.5 or 1.3, whose cases are the released ones, so that copy is made too.
PORTS_FIRST = $(wildcard eco/ports/rtl.patch eco/ports/model.patch eco/ports/bench.patch)
PORTS_PATCHES = $(PORTS_FIRST) $(sort $(filter-out $(PORTS_FIRST),$(wildcard eco/ports/*.patch)))
.PHONY: ports-source ports-1100-source patched-source
ports-source: hold-source
	$(MAKE) --no-print-directory patched-source PATCHED=build/ports PATCH_LIST="$(ECO_PATCHES) $(HOLD_PATCHES) $(PORTS_PATCHES)"

ports-1100-source: eco-source
	$(MAKE) --no-print-directory patched-source PATCHED=build/ports_1100 PATCH_LIST="$(ECO_PATCHES) $(PORTS_PATCHES)"

patched-source:
	rm -rf $(PATCHED)/patching && mkdir -p $(PATCHED)/patching $(PATCHED)/source
	cp -r rtl model tb tests $(PATCHED)/patching/
	for patch in $(PATCH_LIST); do \
	  patch -d $(PATCHED)/patching -p0 --no-backup-if-mismatch -s -F0 < $$patch || exit 1; \
	done
	rsync -rc --delete $(PATCHED)/patching/ $(PATCHED)/source/
	rm -rf $(PATCHED)/patching
