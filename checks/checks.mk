# the product judged, by default the 1.0 GHz product: the slice's build and sign-off run (SLICE_BUILD,
# SLICE_SIGNOFF), the top's (TOP_BUILD, TOP_SIGNOFF), the original constraints of each level and mode
# (SLICE_FUNC_SDC, SLICE_SHIFT_SDC, TOP_FUNC_SDC, TOP_SHIFT_SDC) and of the top's timing views
# (TOP_VIEWS_SDC), and the RTL (RTL_DIR). the reports, pending rows and fault copies go to CHECK_WORK,
# the simulations to SCAN_WORK and the flat timing to FLAT_BUILD, which take the product's suffix
# (the Makefile's PRODUCT_WORK), so that the 1.1 GHz grade writes nothing into the 1.0 GHz folders.
SLICE_BUILD ?= build/l1d_slice
SLICE_SIGNOFF ?= build/signoff/l1d_slice.full
TOP_BUILD ?= build/l1d
TOP_SIGNOFF ?= build/signoff/l1d.full
SLICE_FUNC_SDC ?= constraints/l1d_slice_func.sdc
SLICE_SHIFT_SDC ?= constraints/l1d_slice_shift.sdc
TOP_FUNC_SDC ?= constraints/l1d_func.sdc
TOP_SHIFT_SDC ?= constraints/l1d_shift.sdc
# a call of make for one product from within another's inherits the caller's exported folders, so
# these follow the product unless the command line names them
ifneq ($(origin TOP_VIEWS_SDC),command line)
TOP_VIEWS_SDC := $(TOP_FUNC_SDC:%_func.sdc=%_views.sdc)
endif
# each product is built from its patched copy of the RTL (make ports-source, make ports-1100-source)
PORTS_COPY := $(if $(filter 1100,$(PRODUCT)),build/ports_1100/source,build/ports/source)
ifneq ($(origin RTL_DIR),command line)
RTL_DIR := $(PORTS_COPY)/rtl
endif
ifneq ($(origin CHECK_WORK),command line)
CHECK_WORK := build/checks$(PRODUCT_WORK)
endif
ifneq ($(origin SCAN_WORK),command line)
SCAN_WORK := build/scan$(PRODUCT_WORK)
endif
ifneq ($(origin FLAT_BUILD),command line)
FLAT_BUILD := build/flat_timing$(PRODUCT_WORK)
endif
export SLICE_BUILD SLICE_SIGNOFF TOP_BUILD TOP_SIGNOFF SLICE_FUNC_SDC SLICE_SHIFT_SDC TOP_FUNC_SDC TOP_SHIFT_SDC \
  TOP_VIEWS_SDC RTL_DIR CHECK_WORK SCAN_WORK FLAT_BUILD

CHECK_SLICE_DEF ?= $(SLICE_BUILD)/final/l1d_slice.def
CHECK_SLICE_SPEF ?= $(SLICE_BUILD)/final/l1d_slice.spef
CHECK_TOP_DEF ?= $(TOP_BUILD)/final/l1d.def
CHECK_TOP_SPEF ?= $(TOP_BUILD)/final/l1d.spef
CHECK_TOP_SPEFS ?= $(TOP_BUILD)/spef

.PHONY: check-rules-l1d_slice check-rules-l1d check-shares check-clock check-faults

# manufacturability rules on each routed level
check-rules-l1d_slice:
	checks/rule_check.sh l1d_slice $(CHECK_SLICE_DEF)

check-rules-l1d:
	checks/rule_check.sh l1d $(CHECK_TOP_DEF)

# slvt shares, channels, slice utilization and the static drop of both levels, with the threshold
# voltage of the clock tree, clock gates, hold buffers and registers reported beside the shares
check-shares:
	python3 checks/share_check.py --slice-def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) --top-report $(TOP_SIGNOFF)/report.json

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

# the top's abstract read back: its pins on their edges, supply pins on the straps, every reserved
# track open and no obstruction within the spacing of a signal pin's shape, and the same check refusing
# an obstruction planted on a reserved track of each layer or beside a pin. the slice's abstract is read
# back beside its routed layout: every signal pin shape clear of the obstruction by the layer's spacing,
# wide-metal and end-of-line rules, each pin on the edge and no drawn shape left open outside its pin.
CHECK_TOP_VIEWS ?= $(TOP_BUILD)/abstract
CHECK_SLICE_LEF ?= $(SLICE_BUILD)/abstract/l1d_slice.lef
CHECK_SLICE_VIEWS ?= $(SLICE_BUILD)/abstract
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/final/l1d.v

.PHONY: check-abstract-l1d check-abstract-fault check-model-l1d check-model-fault

check-abstract-l1d:
	set -o pipefail; status=0; \
	LEF=$(CHECK_TOP_VIEWS)/l1d.lef DEF=$(CHECK_TOP_DEF) SLICE_LEF=$(CHECK_SLICE_LEF) FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  openroad -exit -no_init -threads 2 checks/abstract_check.tcl | grep -E '^(PASS|FAIL|ABSTRACT)' || status=1; \
	SLICE_LEF=$(CHECK_SLICE_LEF) SLICE_DEF=$(CHECK_SLICE_DEF) FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  openroad -exit -no_init -threads 2 checks/slice_abstract_check.tcl | grep -E '^(PASS|FAIL|SLICE ABSTRACT|Error)' || status=1; \
	exit $$status

# an M7 obstruction on the track at x = 0.208 + 0.256 * 100 um, an M6 one over slice 0 on the track at
# y = 0.016 + 0.256 * 1200 um, an M5 one 0.012 um beside the pin l2_req_valid, within the spacing, and
# in the slice's abstract one fault for each item of its check (checks/slice_abstract_fault.sh)
check-abstract-fault:
	mkdir -p $(CHECK_WORK)/abstract_fault
	status=0; \
	for fault in "M7 25.800 100.000 25.816 102.000" "M6 20.000 307.200 22.000 307.232"; do \
	  set -- $$fault; \
	  awk -v layer=$$1 -v rect="$$2 $$3 $$4 $$5" '{ print } $$1 == "LAYER" && $$2 == layer && $$3 == "DESIGNRULEWIDTH" { print "     RECT  " rect " ;" }' \
	    $(CHECK_TOP_VIEWS)/l1d.lef > $(CHECK_WORK)/abstract_fault/l1d.lef; \
	  if cmp -s $(CHECK_TOP_VIEWS)/l1d.lef $(CHECK_WORK)/abstract_fault/l1d.lef; then \
	    echo "ABSTRACT FAULT FAIL: no obstruction planted on $$1"; status=1; continue; \
	  fi; \
	  LEF=$(CHECK_WORK)/abstract_fault/l1d.lef DEF=$(CHECK_TOP_DEF) SLICE_LEF=$(CHECK_SLICE_LEF) FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	    openroad -exit -no_init -threads 2 checks/abstract_check.tcl > $(CHECK_WORK)/abstract_fault/$$1.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "^FAIL reserved_$$1: 1 of" $(CHECK_WORK)/abstract_fault/$$1.log && \
	     [ "$$(grep -c '^FAIL' $(CHECK_WORK)/abstract_fault/$$1.log)" = 1 ]; then \
	    echo "ABSTRACT FAULT PASS: the check refused an obstruction on a reserved $$1 track"; \
	  else \
	    echo "ABSTRACT FAULT FAIL: the check missed an obstruction on a reserved $$1 track (exit $$code)"; status=1; \
	  fi; \
	done; \
	rect=$$(awk '$$1 == "PIN" && $$2 == "l2_req_valid" { pin = 1 } pin && $$1 == "RECT" { printf "%.3f %.3f %.3f %.3f", $$4 + 0.012, $$3, $$4 + 0.036, $$5; exit }' \
	  $(CHECK_TOP_VIEWS)/l1d.lef); \
	awk -v rect="$$rect" '{ print } $$1 == "OBS" { print "    LAYER M5 ;"; print "     RECT  " rect " ;" }' \
	  $(CHECK_TOP_VIEWS)/l1d.lef > $(CHECK_WORK)/abstract_fault/l1d.lef; \
	LEF=$(CHECK_WORK)/abstract_fault/l1d.lef DEF=$(CHECK_TOP_DEF) SLICE_LEF=$(CHECK_SLICE_LEF) FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  openroad -exit -no_init -threads 2 checks/abstract_check.tcl > $(CHECK_WORK)/abstract_fault/pin_edge.log 2>&1; \
	code=$$?; \
	if [ -n "$$rect" ] && [ $$code -eq 1 ] && grep -q "^FAIL pin_edge: 1 obstruction shapes" $(CHECK_WORK)/abstract_fault/pin_edge.log && \
	   [ "$$(grep -c '^FAIL' $(CHECK_WORK)/abstract_fault/pin_edge.log)" = 1 ]; then \
	  echo "ABSTRACT FAULT PASS: the check refused an M5 obstruction at ($$rect) beside the pin l2_req_valid"; \
	else \
	  echo "ABSTRACT FAULT FAIL: the check missed an M5 obstruction at ($$rect) beside the pin l2_req_valid (exit $$code)"; status=1; \
	fi; \
	checks/slice_abstract_fault.sh $(CHECK_SLICE_LEF) $(CHECK_SLICE_DEF) $(CHECK_WORK)/abstract_fault || status=1; \
	exit $$status

# the top's timing model at each corner against the routed netlist with the hand-off parasitics of that
# corner, and the check
# refusing a model with one arc moved by 20 ps
check-model-l1d:
	status=0; \
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; \
	  python3 checks/model_check.py --corner $$corner --model $(CHECK_TOP_VIEWS)/l1d_$$corner.lib \
	    --netlist $(CHECK_TOP_NETLIST) --spef $(CHECK_TOP_SPEFS)/l1d_$${pair#*:}.spef --slice-lib $(CHECK_SLICE_VIEWS)/l1d_slice_$$corner.lib \
	    --constraints $(TOP_VIEWS_SDC) --work $(CHECK_WORK)/model --report $(CHECK_WORK)/model_check_$$corner.txt || status=1; \
	done; \
	exit $$status

check-model-fault:
	python3 checks/model_check.py --fault --corner fast --model $(CHECK_TOP_VIEWS)/l1d_fast.lib \
	  --netlist $(CHECK_TOP_NETLIST) --spef $(CHECK_TOP_SPEFS)/l1d_FF.spef --slice-lib $(CHECK_SLICE_VIEWS)/l1d_slice_fast.lib \
	  --constraints $(TOP_VIEWS_SDC) --work $(CHECK_WORK)/model_fault --report $(CHECK_WORK)/model_fault/model_check_fast.txt

# the hand-off's resolved constraints of each level and mode against the originals: both read in fresh
# sessions on the handed-off netlist and parasitics must give the same worst setup and hold slack at SS
CHECK_SDC_DIR ?= $(HANDOFF_DIR)

.PHONY: check-sdc check-sdc-fault

check-sdc:
	status=0; \
	for level in l1d_slice l1d; do \
	  for mode in func shift; do \
	    case $$level:$$mode in \
	      l1d_slice:func) original=$(SLICE_FUNC_SDC) ;; l1d_slice:shift) original=$(SLICE_SHIFT_SDC) ;; \
	      l1d:func) original=$(TOP_FUNC_SDC) ;; l1d:shift) original=$(TOP_SHIFT_SDC) ;; \
	    esac; \
	    checks/sdc_check.sh $$level $$original $(CHECK_SDC_DIR)/$$level/$${level}_$$mode.sdc \
	      $(CHECK_SDC_DIR)/$$level/$$level.v $(CHECK_SDC_DIR)/$$level/$${level}_SS.spef $(CHECK_WORK)/sdc $(CHECK_SLICE_VIEWS) || status=1; \
	  done; \
	done; \
	exit $$status

# the slice's functional constraints with 10 ps more setup uncertainty, and with the helper sourced again.
# each must be refused for what was planted, since a missing hand-off input fails the check as well.
check-sdc-fault:
	mkdir -p $(CHECK_WORK)/sdc_fault/uncertainty $(CHECK_WORK)/sdc_fault/helper
	status=0; \
	resolved=$(CHECK_SDC_DIR)/l1d_slice/l1d_slice_func.sdc; \
	if [ ! -s $$resolved ]; then echo "SDC FAULT FAIL: no resolved constraints at $$resolved to plant the faults in"; exit 1; fi; \
	sed 's/^set_clock_uncertainty -setup 30.0000 /set_clock_uncertainty -setup 40.0000 /' $$resolved \
	  > $(CHECK_WORK)/sdc_fault/uncertainty/l1d_slice_func.sdc; \
	{ echo "source /opt/signoff/sdc.tcl"; cat $$resolved; } > $(CHECK_WORK)/sdc_fault/helper/l1d_slice_func.sdc; \
	for fault in uncertainty helper; do \
	  if cmp -s $$resolved $(CHECK_WORK)/sdc_fault/$$fault/l1d_slice_func.sdc; then \
	    echo "SDC FAULT FAIL: nothing planted for $$fault"; status=1; continue; \
	  fi; \
	  checks/sdc_check.sh l1d_slice $(SLICE_FUNC_SDC) $(CHECK_WORK)/sdc_fault/$$fault/l1d_slice_func.sdc \
	    $(CHECK_SDC_DIR)/l1d_slice/l1d_slice.v $(CHECK_SDC_DIR)/l1d_slice/l1d_slice_SS.spef $(CHECK_WORK)/sdc_fault/$$fault \
	    > $(CHECK_WORK)/sdc_fault/$$fault/check.txt; \
	  code=$$?; \
	  cat $(CHECK_WORK)/sdc_fault/$$fault/check.txt; \
	  reason='worst setup slack at SS'; [ $$fault = helper ] && reason='still refers to the sign-off helper'; \
	  if [ $$code -eq 1 ] && grep -q "^SDC CHECK FAIL .*$$reason" $(CHECK_WORK)/sdc_fault/$$fault/check.txt; then \
	    echo "SDC FAULT PASS: the check refused the $$fault fault"; \
	  else \
	    echo "SDC FAULT FAIL: the check missed the $$fault fault (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status

# the routed top's wires against the slices' obstructions: none within the layer's least spacing, and
# the count under the wide-metal spacing, which shows the router taking each obstruction at its
# DESIGNRULEWIDTH. the fault adds a 2 um M4 wire over slice 0, which must fail it.
.PHONY: check-edge-spacing check-edge-spacing-fault
check-edge-spacing:
	SLICE_LEF=$(CHECK_SLICE_LEF) DEF=$(CHECK_TOP_DEF) FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  openroad -exit -no_init -threads 2 checks/edge_spacing.tcl | grep -E '^(PASS|FAIL) edge_spacing'

check-edge-spacing-fault:
	mkdir -p $(CHECK_WORK)/edge_fault
	awk '/^NETS / { nets = 1 } nets && /^    - / { clock = / USE CLOCK/ } \
	  nets && !done && !clock && /^      \+ ROUTED / { print; print "      NEW M4 ( 53600 384912 ) ( 55600 * )"; done = 1; next } { print }' \
	  $(CHECK_TOP_DEF) > $(CHECK_WORK)/edge_fault/l1d.def
	SLICE_LEF=$(CHECK_SLICE_LEF) DEF=$(CHECK_WORK)/edge_fault/l1d.def FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  openroad -exit -no_init -threads 2 checks/edge_spacing.tcl > $(CHECK_WORK)/edge_fault/check.log 2>&1; \
	code=$$?; rm -f $(CHECK_WORK)/edge_fault/l1d.def; \
	if [ $$code -eq 1 ] && grep -q '^FAIL edge_spacing: [1-9]' $(CHECK_WORK)/edge_fault/check.log; then \
	  echo "EDGE SPACING FAULT PASS: the check refused an M4 wire over slice 0"; \
	else \
	  echo "EDGE SPACING FAULT FAIL: the check missed an M4 wire over slice 0 (exit $$code)"; exit 1; \
	fi

# the wrap stall count loaded with 0xFFFF_FFF0 through its flops, then one wait at the wrap of more than
# 16 cycles, which must leave it at 0xFFFF_FFFF, on the product's patched RTL and its top's synthesized
# and routed netlists. the fault runs plant a count that wraps in a copy of the RTL, and a D pin tied low
# on the count's top flop in a copy of the routed netlist.
WRAP_STALL_SOURCE ?= $(PORTS_COPY)
WRAP_STALL_DESIGN ?= designs/$(if $(filter 1100,$(PRODUCT)),l1d_1100,l1d_base).json
WRAP_STALL_SYNTH_NETLIST ?= $(TOP_BUILD)/synth/l1d.v
WRAP_STALL_FINAL_NETLIST ?= $(TOP_BUILD)/final/l1d.v
WRAP_STALL = ECO_SOURCE=$(WRAP_STALL_SOURCE) WRAP_STALL_DESIGN=$(WRAP_STALL_DESIGN)

.PHONY: wrap-stall-saturation wrap-stall-saturation-fault

wrap-stall-saturation:
	status=0; \
	$(WRAP_STALL) WRAP_STALL_BUILD=$(CHECK_WORK)/wrap_stall/rtl checks/wrap_stall_saturation.sh rtl || status=1; \
	$(WRAP_STALL) WRAP_STALL_BUILD=$(CHECK_WORK)/wrap_stall/synth checks/wrap_stall_saturation.sh netlist $(WRAP_STALL_SYNTH_NETLIST) || status=1; \
	$(WRAP_STALL) WRAP_STALL_BUILD=$(CHECK_WORK)/wrap_stall/final checks/wrap_stall_saturation.sh netlist $(WRAP_STALL_FINAL_NETLIST) || status=1; \
	exit $$status

wrap-stall-saturation-fault:
	status=0; \
	$(WRAP_STALL) checks/wrap_stall_saturation_fault.sh || status=1; \
	$(WRAP_STALL) checks/wrap_stall_saturation_fault.sh $(WRAP_STALL_FINAL_NETLIST) || status=1; \
	exit $$status

# the 1.0 GHz product's block cell power at TT without macros, eight slices and the top, against its bar
# of 40.33 mW, 0.3 mW over release 1.3's 40.03 mW, and the check refusing planted reports
.PHONY: block-power block-power-fault
block-power:
	python3 checks/block_power.py $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json --bar 40.33

block-power-fault:
	checks/block_power_fault.sh $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json
