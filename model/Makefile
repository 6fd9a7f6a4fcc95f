# Murphi models

BUILD := ../build/model
MODELS := port_move context_pipeline
THREADS := 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering
CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-faults $(MODELS:%=run-%) $(MODELS:%=fault-%)
.SECONDARY:
.DELETE_ON_ERROR:

model: $(MODELS:%=run-%)

model-faults: $(MODELS:%=fault-%)

# Generate and compile a verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(dir $@)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/faults/%.c: $(BUILD)/faults/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

# Apply a deliberate fault to a copy of a model
$(BUILD)/faults/%.m: %.m faults/%.patch
	@mkdir -p $(dir $@)
	cp $< $@
	patch --quiet --no-backup-if-mismatch $@ faults/$*.patch

# Run a model, which must pass
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "model: checking $*"
	@$(BUILD)/$* > $(BUILD)/$*.log || { sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -n 200; echo "model: $* FAILED, log in $(BUILD)/$*.log"; exit 1; }
	@grep "states, " $(BUILD)/$*.log
	@echo "model: $* passed"

# Run a broken model, which must end in a counterexample
$(MODELS:%=fault-%): fault-%: $(BUILD)/faults/%
	@echo "model-faults: checking broken $*, a counterexample is expected"
	@! $(BUILD)/faults/$* > $(BUILD)/faults/$*.log
	@grep -A2 "error trace for the error" $(BUILD)/faults/$*.log | tail -n 1
	@echo "model-faults: $* failed as expected"
