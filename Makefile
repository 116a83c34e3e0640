SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rsch_slice rsch_top
PYTHON ?= python3

.PHONY: all ci model-test bench mutants early check-floorplan clean

all: ci

# CI
ci: model-test bench slice-place early check-floorplan

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants || exit 1; \
	done

include $(wildcard flow/flow.mk)
include $(wildcard model/murphi/model.mk)

clean:
	rm -rf build/*
