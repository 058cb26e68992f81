CHECK_SLICE_DEF ?= build/l1d_slice/final/l1d_slice.def
CHECK_SLICE_SPEF ?= build/l1d_slice/final/l1d_slice.spef
CHECK_TOP_DEF ?= build/l1d/final/l1d.def
CHECK_TOP_SPEF ?= build/l1d/final/l1d.spef

.PHONY: check-rules-l1d_slice check-rules-l1d check-shares check-clock check-faults

# manufacturability rules on each routed level
check-rules-l1d_slice:
	checks/rule_check.sh l1d_slice $(CHECK_SLICE_DEF)

check-rules-l1d:
	checks/rule_check.sh l1d $(CHECK_TOP_DEF)

# slvt shares, channels, slice utilization and the static drop of both levels
check-shares:
	python3 checks/share_check.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF)

# clock insertion and skew across the hierarchy, each corner's slice figures ahead of the top
check-clock:
	status=0; \
	for corner in SS FF; do \
	  DEF=$(CHECK_SLICE_DEF) SPEF=$(CHECK_SLICE_SPEF) checks/clock_tree.sh l1d_slice $$corner || status=1; \
	  DEF=$(CHECK_TOP_DEF) SPEF=$(CHECK_TOP_SPEF) checks/clock_tree.sh l1d $$corner || status=1; \
	done; \
	exit $$status

# each check must refuse a copy of the slice with one planted fault
check-faults:
	status=0; \
	checks/rule_fault.sh $(CHECK_SLICE_DEF) $(wildcard $(CHECK_TOP_DEF)) || status=1; \
	checks/share_fault.sh $(CHECK_SLICE_DEF) || status=1; \
	checks/clock_fault.sh $(CHECK_SLICE_DEF) || status=1; \
	exit $$status
