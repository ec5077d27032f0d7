RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi

# seeded faults, 0 for the design as specified
PIPELINE_FAULT ?= 0
MESSAGES_FAULT ?= 0

MODEL_CHECKS := lookup_pipeline_hash0 lookup_pipeline_hash1 lookup_messages
MODEL_FAULTS := $(foreach f,1 2 3 4 5,lookup_pipeline_fault$(f)) \
  $(foreach f,1 2 3 4,lookup_messages_fault$(f))

# variant names give the model, the fault and the bucket mapping
model_source = $(if $(findstring pipeline,$(1)),lookup_pipeline,lookup_messages)
model_fault = $(if $(findstring _fault,$(1)),$(lastword $(subst _fault, ,$(1))),$(if $(findstring pipeline,$(1)),$(PIPELINE_FAULT),$(MESSAGES_FAULT)))
model_hash = $(if $(findstring hash1,$(1)),1,0)
model_threads = $(if $(findstring _fault,$(1)),1,$(MODEL_THREADS))

.PHONY: model model-faults

model-build-%:
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT: [0-9]*;/  FAULT: $(call model_fault,$*);/' \
	  -e 's/^  HASH: [0-9]*;/  HASH: $(call model_hash,$*);/' \
	  $(MODEL_SOURCE)/$(call model_source,$*).m > $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(call model_threads,$*) --deadlock-detection stuttering \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread

# the verifier exits 0 only when every property holds and every cover is hit
model: $(MODEL_CHECKS:%=model-build-%)
	@for name in $(MODEL_CHECKS); do \
	  log=$(MODEL_BUILD)/$$name.log; status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then \
	    grep -A 2 -e 'error trace for' -e 'not hit' $$log; \
	    echo "$$name: failed, see $$log"; exit 1; fi; \
	  echo "$$name: $$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | sed 's/^[[:space:]]*//')"; \
	done

# a seeded fault must stop the verifier on an error trace
model-faults: $(MODEL_FAULTS:%=model-fault-%)

model-fault-%: model-build-%
	@log=$(MODEL_BUILD)/$*.log; status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace for' $$log; then \
	  echo "$*: seeded fault not found (exit status $$status)"; exit 1; fi; \
	echo "$*: found, $$(grep -A 2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"
