MODEL_DIR ?= model
MODEL_BUILD ?= build/model
RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 2 --deadlock-detection stuck --colour off --pack-state off
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIBS ?= -lpthread

MODELS := list_messages tail_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# the verifier exits non-zero on an error, the grep catches a silent failure;
# a run past five minutes is cut off and fails
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	start=$$(date +%s); timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; tail -n 8 $(MODEL_BUILD)/$*.log; \
	echo "$* run time $$(($$(date +%s) - start)) s"; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log
