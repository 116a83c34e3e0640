# MURPHI MODELS

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD := $(abspath $(MURPHI_DIR)/../../build/model)
MURPHI_MODELS := messages pipeline
MURPHI_TIME_LIMIT := 300

RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off

# A failed invariant, liveness property or cover point, a deadlock, or a run
# past the time limit fails the target.
.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%-verifier)
	@set -e; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  echo "model: $$name"; \
	  status=0; \
	  timeout --kill-after=10 $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name-verifier > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "model: $$name ran past $(MURPHI_TIME_LIMIT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    tail -n 60 $$log; echo "model: $$name failed, see $$log"; exit 1; \
	  fi; \
	  grep "states," $$log; \
	done

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# -mcx16 for the verifier's 128-bit compare-and-swap
$(MURPHI_BUILD)/%-verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
