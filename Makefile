SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rsch_slice rsch_top
# Release 1.3's top is rsch_top_eco1, release 1.2's routed top changed in metal (flow/eco.mk).
CONFIGS := $(LEVELS) rsch_top_eco1
PYTHON ?= python3

.PHONY: all ci model-test bench early check-supplies clean

all: ci

# CI
ci: model-test eco-model-test xcheck router-class-bad bench eco-mutants check-floorplan check-floorplan-spares-bad \
  check-supplies early

model-test:
	$(PYTHON) -m pytest -q tests

# The sign-off configurations name the memories' Liberty copies in the build folder, which a clean clone lacks.
# The ECO's configuration runs on the patched copy of the RTL and bench.
bench: memory-views eco-sources
	for config in $(CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench,coverage,mutants || exit 1; \
	done

# The hand mutants of the ECO's new logic, built and run side by side.
.PHONY: eco-mutants
eco-mutants:
	$(MAKE) --no-print-directory -j4 eco-mutants-bad

# The top is synthesized against the slice's views. CI takes those of the placed slice, so that it need not build
# the slice's tree or route it.
early:
	$(MAKE) --no-print-directory SLICE_VIEW_STAGE=3_place slice-place top-synth memory-views
	signoff run signoff/rsch_slice.toml --early build/rsch_slice/results/3_3_place_gp.odb
	signoff run signoff/rsch_top.toml --early build/rsch_top/results/1_2_yosys.v

include $(wildcard flow/flow.mk)
include $(wildcard flow/checks.mk)
include $(wildcard tb/scan/scan.mk)
include $(wildcard model/murphi/model.mk)
include $(wildcard formal/formal.mk)

# HAND-OFF VIEWS
# What chip integration takes: each level's GDS, LEF, Liberty for each corner, netlist, SPEF, SDC and spare list,
# the sensor's views, and the flat timing and slice budget reports. Release 1.3's top is the ECO's, so every top
# view, the reports across both levels and the top's spare list, with the used spares marked, come from the ECO's
# database. The top's GDS is checked for the slice's layout, and MANIFEST gives the commit and the SHA-1 of every
# file.
HANDOFF := build/handoff
LEVEL_VIEWS = 6_final.gds $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib 6_final.v 6_final.spef 6_final.sdc
HANDOFF_RESULTS_rsch_slice := build/rsch_slice/results
HANDOFF_RESULTS_rsch_top := build/rsch_top_eco1/results
HANDOFF_SPARES_rsch_top := --used build/rsch_top_eco1/objects/eco_spares.csv
# KLayout's Python module is installed for the tools' Python (PYTHON_EXE), not in CI's virtual environment.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-check-bad
handoff: slice-abstract eco-views
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  results=$(HANDOFF_RESULTS_rsch_top); \
	  if [ $$level = rsch_slice ]; then results=$(HANDOFF_RESULTS_rsch_slice); fi; \
	  for view in $(call LEVEL_VIEWS,$${level}); do \
	    cp $$results/$$view $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	done
	mkdir -p $(HANDOFF)/tv_sensor $(HANDOFF)/reports
	cp views/tv_sensor.lef views/tv_sensor_ss.lib views/tv_sensor_tt.lib views/tv_sensor_ff.lib views/tv_sensor.cdl \
	  views/tv_sensor.sv $(HANDOFF)/tv_sensor/
	cp -r $(ECO_CHECKS)/flat_timing $(ECO_CHECKS)/budgets $(HANDOFF)/reports/
	$(OPENROAD_PYTHON) flow/spare_list.py $(HANDOFF_RESULTS_rsch_slice)/6_final.odb \
	  -o $(HANDOFF)/rsch_slice/spares.csv
	$(OPENROAD_PYTHON) flow/spare_list.py $(HANDOFF_RESULTS_rsch_top)/6_final.odb $(HANDOFF_SPARES_rsch_top) \
	  -o $(HANDOFF)/rsch_top/spares.csv
	$(KLAYOUT_PYTHON) flow/check_gds_cells.py $(HANDOFF)/rsch_top/6_final.gds --filled rsch_slice \
	  --black-box tv_sensor > $(HANDOFF)/reports/gds_cells.txt; status=$$?; \
	  cat $(HANDOFF)/reports/gds_cells.txt; exit $$status
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && { \
	  echo "# commit $$commit"; \
	  echo "# rsch_top: release 1.3, the ECO's database (build/rsch_top_eco1)"; \
	  if [ -n "$$changes" ]; then \
	    echo "# working tree differs from the commit:"; echo "$$changes" | sed 's/^/#   /'; \
	  fi; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha1sum; \
	} > $(HANDOFF)/MANIFEST

# A top whose slice cell is empty: the GDS check must refuse it.
handoff-check-bad: tests/cases/empty_slice_gds.py flow/check_gds_cells.py
	mkdir -p $(CASES)/empty_slice
	$(KLAYOUT_PYTHON) tests/cases/empty_slice_gds.py $(CASES)/empty_slice/6_final.gds
	$(KLAYOUT_PYTHON) flow/check_gds_cells.py $(CASES)/empty_slice/6_final.gds --filled rsch_slice \
	  --black-box tv_sensor > $(CASES)/empty_slice/check.log 2>&1; test $$? -ne 0
	grep "^GDS CELLS FAIL: rsch_slice holds no shape" $(CASES)/empty_slice/check.log

# SIGN-OFF
# Both levels to GDS, the ECO of release 1.3 on the routed top, the sign-off command at each of the three
# configurations, the project's own checks with the damaged inputs that each must reject, and the hand-off views.
# Every step runs, and the target fails at the end if any of them failed. The slice's sign-off runs while the top
# is built, since the top reads only the slice's views. The base top's and the ECO's sign-off run side by side,
# beside the checks that read only the build (SIGNOFF_LOCAL_STEPS); the checks that read the sign-off's netlists
# and extracted SPEF (SIGNOFF_READ_STEPS) follow them. SIGNOFF_ARGS is passed to the sign-off command (--record for
# a run that is recorded). The four runs of flat timing and of the budget check, one for each mode and corner, run
# side by side.
SIGNOFF_ARGS ?=
SIGNOFF_LOCAL_STEPS := top-views eco-views xcheck eco-xcheck check-floorplan check-floorplan-top scan-shift-slice \
  scan-shift-top eco-scan-shift xcheck-bad router-class-bad check-floorplan-cut-chain check-floorplan-moved-sensor \
  check-floorplan-spares-bad scan-shift-bad handoff-check-bad
SIGNOFF_READ_STEPS := flat-timing check-budgets check-targets eco-flat-timing eco-check-budgets eco-check-targets \
  eco-paths flat-timing-bad check-budgets-bad check-targets-bad eco-paths-bad handoff

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-final slice-abstract memory-views
	rm -f $(foreach config,$(CONFIGS),build/signoff_$(config).log build/signoff_$(config).rc)
	failed=""; \
	{ signoff run signoff/rsch_slice.toml $(SIGNOFF_ARGS) > build/signoff_rsch_slice.log 2>&1; \
	  echo $$? > build/signoff_rsch_slice.rc; } & \
	$(MAKE) --no-print-directory top-final || failed="$$failed top-final"; \
	$(MAKE) --no-print-directory eco-sources eco-synth eco-final || failed="$$failed eco-final"; \
	wait; \
	cat build/signoff_rsch_slice.log; \
	test "$$(cat build/signoff_rsch_slice.rc 2>/dev/null)" = 0 || failed="$$failed rsch_slice"; \
	for config in rsch_top rsch_top_eco1; do \
	  { signoff run signoff/$$config.toml $(SIGNOFF_ARGS) > build/signoff_$$config.log 2>&1; \
	    echo $$? > build/signoff_$$config.rc; } & \
	done; \
	for step in $(SIGNOFF_LOCAL_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	for config in rsch_top rsch_top_eco1; do \
	  cat build/signoff_$$config.log; \
	  test "$$(cat build/signoff_$$config.rc 2>/dev/null)" = 0 || failed="$$failed $$config"; \
	done; \
	for step in $(SIGNOFF_READ_STEPS); do \
	  case $$step in flat-timing|check-budgets|eco-paths) jobs=-j4 ;; *) jobs= ;; esac; \
	  $(MAKE) --no-print-directory $$jobs $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

clean:
	rm -rf build/*

# Every supply net in one piece and every cell's supply pins on it, at placement.
check-supplies: slice-place
	CHECK=grid DATABASE=build/rsch_slice/results/2_floorplan.odb openroad -no_splash -exit flow/scripts/check_supplies.tcl
	CHECK=pins DATABASE=build/rsch_slice/results/3_3_place_gp.odb openroad -no_splash -exit flow/scripts/check_supplies.tcl

# FOUR-STATE CHECK
# Icarus with the kit's cell models, read where they are installed; no control output may be unknown after reset.
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The file list is taken from rtl/ and moved to the copy's folder, because make expands it before the recipe
# that makes the copy runs.
xcheck_rtl := rtl/common/rsch_pkg.sv $(filter-out %/rsch_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
xcheck_sources = $(patsubst rtl/%,$(1)/%,$(xcheck_rtl)) \
  views/fakeregfile_128x64.sv views/fakeram_256x128.sv views/tv_sensor.sv $(XCHECK_CELLS) tb/rsch_xcheck_tb.sv

.PHONY: xcheck xcheck-bad
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/sim -s rsch_xcheck_tb $(call xcheck_sources,rtl)
	vvp -n build/xcheck/sim | tee build/xcheck/sim.log
	tail -2 build/xcheck/sim.log | grep -q "^XCHECK PASS"

# Each of the router's link-class and turn assertions must stop a flit that its link never carries.
ROUTER_CLASS_SOURCES := rtl/common/rsch_pkg.sv rtl/common/rsch_clock_gate.sv rtl/common/rsch_fifo.sv \
  rtl/top/rsch_round_robin.sv rtl/top/rsch_router_arbiter.sv rtl/top/rsch_router.sv $(XCHECK_CELLS) \
  tests/cases/router_wrong_class_tb.sv

.PHONY: router-class-bad
router-class-bad:
	mkdir -p build/router_class_bad
	iverilog -g2012 -o build/router_class_bad/sim -s router_wrong_class_tb $(ROUTER_CLASS_SOURCES)
	vvp -n build/router_class_bad/sim > build/router_class_bad/sim.log
	grep -q "^ROUTER CLASS RUN END" build/router_class_bad/sim.log
	for check in 'inject_data\[FLIT' 'x_in_data\[FLIT' 'y_in_data\[FLIT' 'to_y_inject && !INJECT_TO_Y' \
	    'to_y_from_x && !X_IN_TO_Y'; do \
	  line=$$(grep -n "assert (.*$$check" rtl/top/rsch_router.sv | cut -d: -f1); \
	  test -n "$$line" || exit 1; \
	  grep -m1 "^ERROR: rtl/top/rsch_router.sv:$$line:" build/router_class_bad/sim.log || exit 1; \
	done

# The same check on a copy with one reset removed must fail.
xcheck-bad:
	rm -rf build/xcheck_bad
	mkdir -p build/xcheck_bad
	cp -r rtl build/xcheck_bad/rtl
	patch -s -d build/xcheck_bad -p1 < tests/cases/xcheck_no_valid_reset.patch
	iverilog -g2012 -o build/xcheck_bad/sim -s rsch_xcheck_tb $(call xcheck_sources,build/xcheck_bad/rtl)
	vvp -n build/xcheck_bad/sim > build/xcheck_bad/sim.log
	grep -m1 "XCHECK FAIL" build/xcheck_bad/sim.log
