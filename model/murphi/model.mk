MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES := l1d_messages l1d_pipeline

# variants with one rule taken out, each of which must end in a counterexample
MODEL_CUTS := l1d_messages_cut1 l1d_messages_cut2 l1d_messages_cut3 l1d_messages_cut4 l1d_messages_cut5 \
	l1d_messages_cut6 l1d_pipeline_cut1 l1d_pipeline_cut2 l1d_pipeline_cut4 l1d_pipeline_cut5 l1d_pipeline_cut6

# variants that must still pass, because the rule they change has margin in the model
MODEL_MARGINS := l1d_pipeline_cut3 l1d_pipeline_cut7

RUMUR := rumur --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CC := cc -O2 -mcx16

.PHONY: model model_cut

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

model_cut: $(MODEL_CUTS:%=$(MODEL_BUILD)/%.fail) $(MODEL_MARGINS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the cut number is the suffix after _cut
$(MODEL_BUILD)/l1d_messages_cut%.m: $(MODEL_SOURCE)/l1d_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  CUT: 0;/  CUT: $*;/' $< > $@
	grep -q '^  CUT: $*;' $@

$(MODEL_BUILD)/l1d_pipeline_cut%.m: $(MODEL_SOURCE)/l1d_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  CUT: 0;/  CUT: $*;/' $< > $@
	grep -q '^  CUT: $*;' $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only when it ends by itself and reports no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	tail -4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo; echo "$*: ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
		echo "$*: FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi
	touch $@

# a cut variant passes only when it finds its counterexample in time
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo; echo "$*: ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if ! grep -q '[1-9][0-9]* error(s) found' $(MODEL_BUILD)/$*.log; then \
		echo "$*: found no counterexample"; exit 1; fi
	touch $@

.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_CUTS) $(MODEL_MARGINS),$(MODEL_BUILD)/$(name).m $(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)
