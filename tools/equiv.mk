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

# mutant proofs: each patch in tests/equiv is applied to a copy of rtl/, and the mutated level, lowered to Yosys's
# gate cells, is proved against the reference of the original from reset with free registers. a mutant listed as
# different has to fail the proof, which shows that the proof sees a change at the ports.
MUTANT_DIR = $(or $(realpath $(PROJECT_ROOT)/build),$(PROJECT_ROOT)/build)/mut/proofs
MUTANT_LIST = $(PROJECT_ROOT)/tests/equiv/mutants.txt
MUTANTS = $(shell awk '!/^\#/ && NF {print $$1}' $(MUTANT_LIST))
mutant_field = $(shell awk '$$1 == "$(1)" {print $$$(2)}' $(MUTANT_LIST))
level_sources = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(1).json'))['files']))")
EQUIV_REF_OPTIONS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --blackbox fakeram_32x46 --blackbox fakeram_256x128

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))
	@cat $(foreach name,$(MUTANTS),$(MUTANT_DIR)/$(name)/verdict)

mutant-proof-%: LEVEL = $(call mutant_field,$*,2)
mutant-proof-%: EXPECTED = $(call mutant_field,$*,3)
mutant-proof-%: $(PROJECT_ROOT)/tests/equiv/%.patch $(MUTANT_LIST)
	@test -n "$(LEVEL)" -a -n "$(EXPECTED)" || { echo "$*: no level or verdict in $(MUTANT_LIST)"; exit 1; }
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/mutated/rtl
	cp $(PROJECT_ROOT)/rtl/*.sv $(MUTANT_DIR)/$*/mutated/rtl/
	cd $(MUTANT_DIR)/$*/mutated && patch -p1 < $<
	cd $(PROJECT_ROOT) && gatesyn ref --top $(LEVEL) $(EQUIV_REF_OPTIONS) -o $(MUTANT_DIR)/$*/in/ref.v \
	  $(call level_sources,$(LEVEL)) > $(MUTANT_DIR)/$*/ref.log 2>&1
	cd $(PROJECT_ROOT) && gatesyn ref --top $(LEVEL) $(EQUIV_REF_OPTIONS) -o $(MUTANT_DIR)/$*/mutated/ref.v \
	  $(addprefix $(MUTANT_DIR)/$*/mutated/,$(call level_sources,$(LEVEL))) > $(MUTANT_DIR)/$*/mutated/ref.log 2>&1
	yosys -q -l $(MUTANT_DIR)/$*/lower.log -p "read_verilog -sv -icells $(MUTANT_DIR)/$*/mutated/ref.v; \
	  hierarchy -top $(LEVEL); proc; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(MUTANT_DIR)/$*/in/mutated.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/mutated.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(LEVEL)'" \
	  "verilog_design2_top: '$(LEVEL)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: reset" \
	  "registers: free" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk_core']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" > $(MUTANT_DIR)/$*/job.yaml
	cd $(MUTANT_DIR)/$* && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	@status=$$(cat $(MUTANT_DIR)/$*/status); \
	case "$(EXPECTED):$$status" in \
	  equivalent:0|different:1) result=pass;; \
	  *) result=FAIL;; \
	esac; \
	echo "$$result $*: expected $(EXPECTED), eqcheck exit $$status, $$(grep -o 'Verdict: [A-Z-]*' $(MUTANT_DIR)/$*/eqcheck.log)" \
	  | tee $(MUTANT_DIR)/$*/verdict; \
	test $$result = pass
