SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rsch_slice rsch_top
PYTHON ?= python3

.PHONY: all ci model-test bench early check-supplies clean

all: ci

# CI
ci: model-test bench check-floorplan check-supplies early

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants || exit 1; \
	done

# The top is synthesized against the slice's views, so its early run follows the slice's tree.
early: slice-place top-synth
	signoff run signoff/rsch_slice.toml --early build/rsch_slice/results/3_3_place_gp.odb
	signoff run signoff/rsch_top.toml --early build/rsch_top/results/1_2_yosys.v

include $(wildcard flow/flow.mk)
include $(wildcard model/murphi/model.mk)

clean:
	rm -rf build/*

# Every supply net in one piece and every cell's supply pins on it, at placement.
check-supplies: slice-place
	CHECK=grid DATABASE=build/rsch_slice/results/2_floorplan.odb openroad -no_splash -exit flow/scripts/check_supplies.tcl
	CHECK=pins DATABASE=build/rsch_slice/results/3_3_place_gp.odb openroad -no_splash -exit flow/scripts/check_supplies.tcl
