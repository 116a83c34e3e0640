# ECO 1: DROP_MISS
# Release 1.3 is release 1.2's routed top changed in metal only. The frozen RTL, bench and reference model stay as
# they are; the change to each is a patch in eco/ that is applied to a copy under ECO_SOURCES.
ECO_BUILD := $(abspath build/rsch_top_eco1)
ECO_RESULTS := $(ECO_BUILD)/results
ECO_SOURCES := build/rsch_top_eco1/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched.txt

$(ECO_SOURCES)/patched.txt: $(call stamp,$(ECO_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv model/*.py))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; \
	done
	cd $(ECO_SOURCES) && find rtl tb model -type f | LC_ALL=C sort | xargs sha1sum > patched.txt

# One ORFS run of the ECO's configuration, against the slice's views as the base top.
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/rsch_top_eco1/config.mk) \
  WORK_HOME=$(ECO_BUILD) \
  RESULTS_DIR=$(ECO_RESULTS) \
  LOG_DIR=$(ECO_BUILD)/logs \
  REPORTS_DIR=$(ECO_BUILD)/reports \
  OBJECTS_DIR=$(ECO_BUILD)/objects \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  SLICE_RESULTS=$(abspath $(SLICE_VIEWS))

.PHONY: eco-synth eco-route eco-final eco-views
eco-synth: $(ECO_RESULTS)/1_synth.odb
eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds
eco-views: $(ECO_RESULTS)/rsch_top.lef

# SYNTHESIS
# The patched RTL, synthesized as the base top was: sign-off's equivalence compares the rewired layout with it.
ECO_MACROS := $(addprefix $(ECO_BUILD)/macros/,fakeram_256x128.lib rsch_slice_fast_budget.lib \
  rsch_slice_slow_budget.lib)

$(ECO_BUILD)/macros/%.lib: build/rsch_top/macros/%.lib
	mkdir -p $(@D)
	cp $< $@

$(ECO_RESULTS)/1_synth.odb: $(call stamp,$(ECO_SOURCES)/patched.txt flow/rsch_top_eco1/config.mk) $(ECO_MACROS) \
    $(TOP_SETTINGS)
	$(eco_orfs) clean_synth
	$(eco_orfs) synth

# REWIRING AND ROUTING
# Spares are picked, their tied inputs freed and the new logic connected on release 1.2's routed top, and every net
# whose pins changed loses its wiring (eco1_rewire.py). Only those nets are then routed, in a scratch layout where
# every other net's wiring is obstructions, and their wiring is copied into the rewired database (eco1_route.py,
# eco1_route.tcl). The spliced database is checked with the router's own checker, as sign-off's routing check
# does, and any marker on the ECO's nets is listed (eco1_check.tcl). The router's thread count is pinned.
ECO_OBJECTS := $(ECO_BUILD)/objects
ECO_ROUTE_THREADS := 8
eco_route_step = $(eco_orfs) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=eco_$(2) ECO_STEP=$(2) \
  ECO_OBJECTS=$(ECO_OBJECTS) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS)

$(ECO_RESULTS)/6_1_fill.odb: $(call stamp,$(TOP_RESULTS)/6_final.gds flow/scripts/eco1_rewire.py \
    flow/scripts/eco1_route.py flow/scripts/eco1_route.tcl flow/scripts/eco1_check.tcl) $(ECO_MACROS)
	mkdir -p $(ECO_OBJECTS)
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/scripts/eco1_rewire.py) RUN_LOG_NAME_STEM=eco_rewire \
	  ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_OBJECTS=$(ECO_OBJECTS)
	$(call eco_route_step,eco1_route.py,hold)
	$(call eco_route_step,eco1_route.tcl,route)
	test -s $(ECO_OBJECTS)/eco_routed.def
	$(call eco_route_step,eco1_route.py,splice)
	$(call eco_route_step,eco1_check.tcl,check)

# FINISHING
# The final report and the GDS of the ORFS flow, with the base top's constraints. The final report's hook only
# sets the supply mesh's resistance (eco_final_rc.tcl).
$(ECO_RESULTS)/6_final.gds: $(call stamp,$(ECO_RESULTS)/6_1_fill.odb flow/scripts/eco_final_rc.tcl \
    $(SLICE_VIEWS)/6_final.gds)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_orfs) do-6_report
	$(eco_orfs) do-gds

# HAND-OFF VIEWS
# Release 1.3's abstract and Liberty views, from the ECO's database, each corner in a session of its own.
$(ECO_RESULTS)/rsch_top.lef: $(call stamp,$(ECO_RESULTS)/6_final.gds flow/scripts/timing_view.tcl)
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/scripts/timing_view.tcl) CORNERS=slow VIEW_STAGE=6_final \
	  RUN_LOG_NAME_STEM=timing_view_slow
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/scripts/timing_view.tcl) CORNERS=fast VIEW_STAGE=6_final \
	  RUN_LOG_NAME_STEM=timing_view_fast
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/scripts/timing_view.tcl) CORNERS=typical VIEW_STAGE=6_final \
	  RUN_LOG_NAME_STEM=timing_view_typical

# PICTURE
# The top around the used spares, with the ECO's nets drawn over the placement.
.PHONY: eco-picture
eco-picture: runs/rsch_top_eco1_nets.png

runs/rsch_top_eco1_nets.png: $(call stamp,$(ECO_RESULTS)/6_final.gds flow/eco1_picture_shapes.py flow/eco1_picture.py)
	$(OPENROAD_PYTHON) flow/eco1_picture_shapes.py $(ECO_RESULTS)/6_final.odb $(ECO_OBJECTS)/eco_nets.txt \
	  $(ECO_OBJECTS)/eco_spares.csv $(ECO_BUILD)/eco_picture.json
	$(KLAYOUT_PYTHON) flow/eco1_picture.py $(ECO_BUILD)/eco_picture.json $@

# MODEL
.PHONY: eco-model-test
eco-model-test: eco-sources
	$(PYTHON) -m pytest -q eco/test_model_eco.py

# HAND MUTANTS
# Each tests/cases/eco_mutant_*.patch breaks the drop_miss logic of the patched copy. The patched bench, built by
# Verilator with the sign-off's macro models, must pass the runs that set the bit on the copy as it is, and fail at
# least one of them on each mutant. The C++ is compiled without optimization, which saves more in the build than
# the runs lose.
ECO_MUTANTS := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/eco_mutant_*.patch))
ECO_MUTANT_BUILD := build/rsch_top_eco1/mutants
ECO_MUTANT_RUNS := workload core_reset ring_reset config
ECO_CELL_MODELS := $(ORFS_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
eco_bench_sources = $(subst $(ECO_SOURCES)/,$(1)/,$(shell python3 -c 'import json; \
  design = json.load(open("designs/rsch_top_eco1.json")); print(*design["files"], *design["bench"]["files"])'))

.PHONY: eco-mutants-bad
.PRECIOUS: $(ECO_MUTANT_BUILD)/%/obj/bench

$(foreach mutant,$(ECO_MUTANTS),$(eval $(ECO_MUTANT_BUILD)/$(mutant)/obj/bench: tests/cases/$(mutant).patch))

$(ECO_MUTANT_BUILD)/%/obj/bench: $(ECO_SOURCES)/patched.txt
	rm -rf $(ECO_MUTANT_BUILD)/$*
	mkdir -p $(ECO_MUTANT_BUILD)/$*
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_MUTANT_BUILD)/$*/
	test $* = patched || patch -s -d $(ECO_MUTANT_BUILD)/$* -p1 < tests/cases/$*.patch
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  -j 8 --Mdir $(@D) --top-module rsch_tb -o bench views/fakeram_256x128.sv views/fakeregfile_128x64.sv \
	  views/tv_sensor.sv $(ECO_CELL_MODELS) $(call eco_bench_sources,$(ECO_MUTANT_BUILD)/$*) \
	  > $(ECO_MUTANT_BUILD)/$*/build.log 2>&1

# The runs are repeated at every call. A run passes when its last line before Verilator's own is BENCH PASS and no
# line says BENCH FAIL.
$(ECO_MUTANT_BUILD)/%/result: $(ECO_MUTANT_BUILD)/%/obj/bench FORCE
	for run in $(ECO_MUTANT_RUNS); do \
	  timeout 300 $< +verilator+seed+1 +test=$$run +period_ns=1.25 > $(@D)/$$run.log 2>&1 & \
	done; \
	wait
	for run in $(ECO_MUTANT_RUNS); do \
	  if grep -v '^- ' $(@D)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(@D)/$$run.log; \
	  then echo "$$run pass"; else echo "$$run fail"; fi; \
	done > $@

eco-mutants-bad: $(ECO_MUTANT_BUILD)/patched/result $(addprefix $(ECO_MUTANT_BUILD)/,$(addsuffix /result,$(ECO_MUTANTS)))
	if grep fail $(ECO_MUTANT_BUILD)/patched/result; then echo "ECO MUTANTS FAIL: the patched copy fails"; exit 1; fi
	echo "patched copy: every run passes ($(ECO_MUTANT_RUNS))"
	for mutant in $(ECO_MUTANTS); do \
	  caught=$$(grep fail $(ECO_MUTANT_BUILD)/$$mutant/result | cut -d' ' -f1 | tr '\n' ' '); \
	  if [ -z "$$caught" ]; then echo "ECO MUTANTS FAIL: $$mutant passes every run"; exit 1; fi; \
	  echo "$$mutant: caught by $$caught"; \
	done
	echo "ECO MUTANTS PASS"

# CHECKS OF THE ECO'S TOP
# Our own checks on release 1.3's top: the sign-off's netlist and extracted SPEF of rsch_top_eco1 in place of the
# base top's, each in a folder of its own under ECO_CHECKS.
ECO_CHECKS := build/checks/eco1
ECO_SIGNOFF = $(SIGNOFF_OUT)/rsch_top_eco1
eco_views = CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/SS.spef TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/FF.spef \
  TOP_DATABASE=$(ECO_RESULTS)/6_final.odb

.PHONY: eco-flat-timing eco-check-budgets eco-check-targets eco-paths eco-paths-bad eco-scan-shift eco-xcheck

eco-flat-timing:
	$(MAKE) --no-print-directory -j4 flat-timing $(eco_views)

eco-check-budgets:
	$(MAKE) --no-print-directory -j4 check-budgets $(eco_views)

# The layout targets, with the used spares left out of the tie and open-output checks and the reach of the rest
# reported.
eco-check-targets:
	mkdir -p $(ECO_CHECKS)/targets
	$(call targets_run,rsch_top,$(ECO_RESULTS)/6_final.odb,$(SLICE_VIEW_slow),$(ECO_SIGNOFF)/parasitics/SS.spef) \
	  --used-spares $(ECO_OBJECTS)/eco_spares.csv > $(ECO_CHECKS)/targets/rsch_top.log 2>&1; status=$$?; \
	  grep -E "^(ok|MISS|note|TARGETS|  )" $(ECO_CHECKS)/targets/rsch_top.log; exit $$status

# NEW PATHS
# Every path through a net that the ECO made keeps 5% of the core clock's period, 62.5 ps, of setup and meets hold,
# in both modes at both corners, timed flat across both levels.
ECO_PATH_RUNS := func-slow func-fast shift-slow shift-fast
eco_paths_env = $(call flat_env,$(1),$(2)) TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  TOP_SPEF=$(ECO_SIGNOFF)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef ECO_NETS=$(ECO_OBJECTS)/eco_nets.txt \
  SETUP_MIN_PS=62.5 HOLD_MIN_PS=0

eco-paths: $(addprefix eco-paths-,$(ECO_PATH_RUNS))

eco-paths-%:
	rm -rf $(ECO_CHECKS)/paths/$*
	mkdir -p $(ECO_CHECKS)/paths/$*
	$(call eco_paths_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) REPORTS=$(ECO_CHECKS)/paths/$* \
	  sta -no_splash -exit flow/eco1_paths.tcl > $(ECO_CHECKS)/paths/$*/sta.log 2>&1 || true
	grep "^ECO PATHS\|^miss" $(ECO_CHECKS)/paths/$*/sta.log || echo "ECO PATHS FAIL $*: no result"
	grep -q "^ECO PATHS PASS" $(ECO_CHECKS)/paths/$*/sta.log

# The new OA21s' nets fifty times longer: the admit buffer's push must miss its 62.5 ps.
eco-paths-bad:
	mkdir -p $(CASES)/eco_long_push
	python3 tests/cases/edit_spef.py $(ECO_SIGNOFF)/parasitics/SS.spef $(CASES)/eco_long_push/rsch_top.spef \
	  --scale 'spare_*_oa21:Y' 50
	$(call eco_paths_env,func,slow) TOP_SPEF=$(CASES)/eco_long_push/rsch_top.spef REPORTS=$(CASES)/eco_long_push \
	  sta -no_splash -exit flow/eco1_paths.tcl > $(CASES)/eco_long_push/sta.log 2>&1; test $$? -ne 0
	grep "^miss: eco_admit_push: setup" $(CASES)/eco_long_push/sta.log

# Scan shift through every chain of the ECO's netlist, the used spare flop on its chain.
eco-scan-shift:
	$(SCAN_SHIFT) --top rsch_top --netlist $(ECO_RESULTS)/6_final.v --netlist $(SCAN_SLICE_NETLIST) \
	  --work build/scan/rsch_top_eco1

# The four-state check on the patched RTL.
eco-xcheck: eco-sources
	mkdir -p build/xcheck_eco1
	iverilog -g2012 -o build/xcheck_eco1/sim -s rsch_xcheck_tb $(call xcheck_sources,$(ECO_SOURCES)/rtl)
	vvp -n build/xcheck_eco1/sim | tee build/xcheck_eco1/sim.log
	tail -2 build/xcheck_eco1/sim.log | grep -q "^XCHECK PASS"
