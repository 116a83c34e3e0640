FLOW_HOME ?= /opt/orfs/flow
ORFS_PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD_PYTHON := openroad -python -no_splash -exit

SLICE_BUILD := $(abspath build/rsch_slice)
TOP_BUILD := $(abspath build/rsch_top)
SLICE_RESULTS := $(SLICE_BUILD)/results
TOP_RESULTS := $(TOP_BUILD)/results

# The platform sets DONT_USE_CELLS itself, so only the command line can extend it. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each input has a stamp under
# build/stamps that is rewritten only when its SHA-1 changes, and the stages depend on the stamps. The flow's
# databases come out the same for the same inputs (SYNTH_REPEATABLE_BUILD, pinned thread counts), so a stage whose
# result is unchanged stops the chain there. ORFS runs each stage through its do- targets, which skip ORFS's own
# date checks.
STAMPS := build/stamps
# A path is stamped as it is written in the rules, so that the stamp's prerequisite is the rule's own target.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha1,$(1)))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# One ORFS run of a level: $(call orfs,LEVEL) TARGET...
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath build/$(1)) \
  RESULTS_DIR=$(abspath build/$(1))/results \
  LOG_DIR=$(abspath build/$(1))/logs \
  REPORTS_DIR=$(abspath build/$(1))/reports \
  OBJECTS_DIR=$(abspath build/$(1))/objects \
  DONT_USE_CELLS='$(ORFS_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract slice-report check-floorplan-cut-chain top-synth top-floorplan top-place \
  top-report check-floorplan check-floorplan-top check-floorplan-moved-sensor check-floorplan-spares-bad

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-abstract: $(SLICE_RESULTS)/rsch_slice.lef
slice-report: runs/rsch_slice_placed.png
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-report: runs/rsch_top_placed.png

# MEMORY VIEWS
# The memories' power is stated per instance at sign-off, so the flow reads their Liberty without internal power.
build/%/macros/fakeregfile_128x64.lib: $(ORFS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib flow/strip_internal_power.py
	mkdir -p $(@D)
	python3 flow/strip_internal_power.py $< $@

build/%/macros/fakeram_256x128.lib: $(ORFS_PLATFORM)/lib/NLDM/fakeram_256x128.lib flow/strip_internal_power.py
	mkdir -p $(@D)
	python3 flow/strip_internal_power.py $< $@

# Made by a pattern rule and reached only through their stamps, they would count as intermediate and be removed.
MEMORY_VIEWS := build/rsch_slice/macros/fakeregfile_128x64.lib build/rsch_top/macros/fakeram_256x128.lib
.SECONDARY: $(MEMORY_VIEWS)

# Sign-off reads the same copies, so every target that runs it makes them first.
.PHONY: memory-views
memory-views: $(MEMORY_VIEWS)

# SLICE
# Each stage depends on the settings (config.mk, the SDC, the layer parasitics), its own scripts and the previous
# stage's database, all by content.
SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv) designs/rsch_slice.json
SLICE_SETTINGS := $(call stamp,flow/rsch_slice/config.mk flow/sdc/rsch_slice.sdc flow/scripts/set_rc.tcl)

$(SLICE_RESULTS)/1_synth.odb: $(call stamp,$(SLICE_RTL) build/rsch_slice/macros/fakeregfile_128x64.lib) \
    $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_synth
	$(call orfs,rsch_slice) synth

# floorplan.py plans both levels. Its result replaces floorplan.mk only when it differs, so that a change made for
# the top leaves the slice's stages alone.
$(SLICE_BUILD)/floorplan.mk: $(call stamp,$(SLICE_RESULTS)/1_synth.odb flow/floorplan.py)
	$(OPENROAD_PYTHON) flow/floorplan.py slice --odb $(SLICE_RESULTS)/1_synth.odb --out $(SLICE_BUILD)

$(SLICE_RESULTS)/2_floorplan.odb: $(call stamp,$(SLICE_BUILD)/floorplan.mk flow/scripts/slice_pins.tcl \
    flow/scripts/pin_placement.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl \
    flow/scripts/scan_swap.tcl) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_floorplan
	$(call orfs,rsch_slice) do-floorplan

# Spares go in after global placement, ahead of the chains (place_post.tcl).
PLACE_SCRIPTS := flow/scripts/place_post.tcl flow/scripts/spares.tcl flow/spares.py flow/scripts/clock_port.tcl \
  flow/scripts/scan_stitch.tcl

$(SLICE_RESULTS)/3_3_place_gp.odb: $(call stamp,$(SLICE_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)) \
    $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_place
	$(call orfs,rsch_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(call stamp,$(SLICE_RESULTS)/3_3_place_gp.odb) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

CTS_SCRIPTS := flow/scripts/cts_memory_clocks.tcl flow/scripts/cts_post.tcl flow/scripts/scan_reorder.tcl

$(SLICE_RESULTS)/4_cts.odb: $(call stamp,$(SLICE_RESULTS)/3_place.odb $(CTS_SCRIPTS)) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_cts
	$(call orfs,rsch_slice) do-cts

# ROUTING
$(SLICE_RESULTS)/5_1_grt.odb: $(call stamp,$(SLICE_RESULTS)/4_cts.odb) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_route
	$(call orfs,rsch_slice) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(call stamp,$(SLICE_RESULTS)/5_1_grt.odb) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage's hook swaps thresholds on paths short of setup (vt_swap.tcl).
$(SLICE_RESULTS)/6_final.gds: $(call stamp,$(SLICE_RESULTS)/5_route.odb flow/scripts/vt_swap.tcl) $(SLICE_SETTINGS)
	$(call orfs,rsch_slice) clean_finish
	$(call orfs,rsch_slice) do-finish
	$(call orfs,rsch_slice) do-gds

# TIMING VIEWS
# Each corner's view is written in a session of its own, since a second corner loaded beside it takes the first
# one's clock arcs. The top is built against the routed slice. CI synthesizes the top against the views of the
# placed slice (SLICE_VIEW_STAGE=3_place), which carry no clock tree.
SLICE_VIEW_STAGE ?= 6_final
timing_view = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/timing_view.tcl) CORNERS=$(2) \
  VIEW_STAGE=$(SLICE_VIEW_STAGE) RUN_LOG_NAME_STEM=timing_view_$(2)

# The final database comes with the GDS.
SLICE_VIEW_SOURCE := $(SLICE_RESULTS)/$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),6_final.gds,$(SLICE_VIEW_STAGE).odb)

$(SLICE_RESULTS)/rsch_slice.lef: $(call stamp,$(SLICE_VIEW_SOURCE) flow/scripts/timing_view.tcl) $(SLICE_SETTINGS)
	$(call timing_view,rsch_slice,slow)
	$(call timing_view,rsch_slice,fast)
	$(call timing_view,rsch_slice,typical)

# The Liberty views come with the abstract.
$(SLICE_RESULTS)/rsch_slice_slow.lib $(SLICE_RESULTS)/rsch_slice_fast.lib $(SLICE_RESULTS)/rsch_slice_typical.lib: \
    $(SLICE_RESULTS)/rsch_slice.lef ;

# PLACED REPORTS
# Timing at both corners, cell counts and a picture of the placed level, the slice with its clock tree.
report_placed = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/placed_report.tcl) REPORT_STAGE=$(2) \
  REPORT_IMAGE=$(abspath build/$(1))/$(2).png REPORT_OVERSAMPLE=$(3) RUN_LOG_NAME_STEM=placed_report

runs/rsch_slice_placed.png: $(call stamp,$(SLICE_RESULTS)/4_cts.odb flow/scripts/placed_report.tcl flow/shrink_png.py)
	$(call report_placed,rsch_slice,4_cts,1)
	python3 flow/shrink_png.py $(SLICE_BUILD)/4_cts.png $@

# FLOORPLAN TARGETS
check-floorplan: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py rsch_slice $<

# The check must reject a slice whose second chain is cut.
check-floorplan-cut-chain: $(SLICE_RESULTS)/3_3_place_gp.odb tests/cases/chain_cut.tcl
	PLACED_ODB=$< CUT_DEF=$(SLICE_BUILD)/chain_cut.def openroad -no_splash -exit tests/cases/chain_cut.tcl
	! $(OPENROAD_PYTHON) flow/check_floorplan.py rsch_slice $(SLICE_BUILD)/chain_cut.def --libraries $<

# The check must reject a slice whose spare group in the middle strip lacks its XOR, and a spare input left open.
check-floorplan-spares-bad: $(SLICE_RESULTS)/3_3_place_gp.odb tests/cases/spares_broken_placed.tcl \
    tests/cases/spares_broken.tcl
	PLACED_ODB=$< SPARE_REGION="19.4 37.0" BROKEN_ODB=$(SLICE_BUILD)/spares_broken.odb \
	  openroad -no_splash -exit tests/cases/spares_broken_placed.tcl
	$(OPENROAD_PYTHON) flow/check_floorplan.py rsch_slice $(SLICE_BUILD)/spares_broken.odb \
	  > $(SLICE_BUILD)/spares_broken.log 2>&1; test $$? -ne 0
	grep "^MISS  rsch_slice: every spare group holds each kind" $(SLICE_BUILD)/spares_broken.log
	grep "^MISS  rsch_slice: every spare gate input .* tied through a tie cell" $(SLICE_BUILD)/spares_broken.log
	grep "^MISS  rsch_slice: each of [0-9]* places on the rows" $(SLICE_BUILD)/spares_broken.log

include flow/top.mk
include flow/eco.mk
