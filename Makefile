SHELL := /bin/bash
SIGNOFF := signoff
LEVELS := l1d_slice l1d

.PHONY: all ci model bench mutants early check-placed check-placed-fault check-floorplan check-floorplan-fault slice top signoff

all: top

# model checking of the ordering rules, outside CI
include model/murphi/model.mk

# bench and mutants of each level
bench: $(LEVELS:%=bench-%)

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

mutants:
	$(SIGNOFF) run signoff/l1d.toml --only mutants --out build/signoff/l1d.mutants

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

ci: bench mutants slice-equiv early check-placed check-placed-fault check-floorplan check-floorplan-fault
