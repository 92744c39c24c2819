# ----------------------------------------------------------------------------
# model.mk : reference model tests and Murphi protocol models
# ----------------------------------------------------------------------------

# Keep the including Makefile's default goal.
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD   := build/model
MODEL_MURPHI  := ownership engine_pipeline
MODEL_SECONDS := 300
MODEL_THREADS := 2

RUMUR_FLAGS_ownership       := --deadlock-detection off
RUMUR_FLAGS_engine_pipeline := --deadlock-detection stuttering

.PHONY: model model-python $(addprefix model-,$(MODEL_MURPHI))
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-python $(addprefix model-,$(MODEL_MURPHI))

model-python:
	python3 -m pytest -q -p no:cacheprovider model

# ============================================================================
# Murphi: rumur, C verifier, run under a time limit
# ============================================================================

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits 1 on an error and timeout exits 124 past the limit.
$(addprefix model-,$(MODEL_MURPHI)): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL (see $(MODEL_BUILD)/$*.log)"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "rules fired in" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
