SHELL := /bin/bash
SIGNOFF := signoff
LEVELS := l1d_slice l1d

PYTHON_EXE ?= python3

.PHONY: congestion-map all ci pictures signoff signoff-layout own-checks model bench mutants early check-placed check-placed-fault check-floorplan check-floorplan-fault slice top signoff

all: top

# model checking of the ordering rules, outside CI
include model/murphi/model.mk

# the project's own checks of what the sign-off command does not measure
include checks/checks.mk
include tests/scan/scan.mk

# bench of each level, coverage and mutants over the whole RTL
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

mutants:
	$(SIGNOFF) run signoff/l1d.toml --only coverage,mutants --out build/signoff/l1d.mutants

# layout, stage by stage from the saved database of the stage before
slice-%:
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice $*

top-%:
	$(MAKE) -f tools/top.mk $*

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

# the global router's overflow over the top's floorplan, from the routed top's global-route report
congestion-map:
	mkdir -p doc/images
	$(PYTHON_EXE) flow/scripts/congestion_map.py build/l1d/final/l1d.def build/l1d_slice/abstract/l1d_slice.lef \
	  build/l1d/flow/reports/asap7/l1d/base/congestion.rpt build/pictures/l1d_congestion.png
	convert build/pictures/l1d_congestion.png -resize 560x doc/images/l1d_congestion.png

ci: bench mutants slice-equiv early check-placed check-placed-fault check-floorplan check-floorplan-fault

# every level from a clean checkout to GDS and hand-off views, then the sign-off command on each level
# and the project's own checks; the slice is run whole before the top, whose levels check reads it
signoff-layout:
	$(MAKE) -f tools/tools.mk LEVEL=l1d_slice handoff
	$(MAKE) -f tools/top.mk final

own-checks:
	status=0; \
	for target in check-rules-l1d_slice check-rules-l1d check-shares check-clock check-faults \
	  scan-shift-l1d_slice scan-shift-l1d reset-x-l1d_slice reset-x-l1d flat-timing scan-faults; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

signoff: signoff-layout
	$(SIGNOFF) run signoff/l1d_slice.toml --out build/signoff/l1d_slice.full
	$(SIGNOFF) run signoff/l1d.toml --out build/signoff/l1d.full
	$(MAKE) own-checks
