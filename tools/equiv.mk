# equivalence of a level's placed netlist with its RTL, in the real folder behind the build link
LEVEL ?= l1d_slice
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS = 4

EQUIV_DIR = $(realpath $(PROJECT_ROOT)/build)/$(LEVEL)/equiv
EQUIV_NETLIST ?= $(PROJECT_ROOT)/build/$(LEVEL)/abstract/$(LEVEL).v
EQUIV_STAGES = $(PROJECT_ROOT)/build/$(LEVEL)/synth/stages
EQUIV_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(LEVEL).json'))['files']))")

NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_32x46.lib

comma = ,
empty =
space = $(empty) $(empty)

.PHONY: equiv

# the scan outputs come off the reference and off a copy of the netlist, and scan_en is held at 0
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cd $(PROJECT_ROOT) && gatesyn ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --blackbox fakeram_32x46 --blackbox fakeram_256x128 --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(EQUIV_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1
	perl -0pe 's{(module $(LEVEL)\s*\()(.*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$list =~ s/\bscan_out\s*,\s*//; $$list =~ s/,\s*scan_out\s*$$//; "$$head$$list$$tail"}se; s/\boutput\s*(\[\d+:0\])\s*scan_out\s*;/wire $$1 scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; grep Verdict equiv.log; exit $$status
