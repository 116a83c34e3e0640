FLOW_HOME ?= /opt/orfs/flow
ORFS_PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD_PYTHON := openroad -python -no_splash -exit

SLICE_BUILD := $(abspath build/rsch_slice)
TOP_BUILD := $(abspath build/rsch_top)
SLICE_RESULTS := $(SLICE_BUILD)/results
TOP_RESULTS := $(TOP_BUILD)/results

# The platform sets DONT_USE_CELLS itself, so only the command line can extend it. DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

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
  top-report check-floorplan check-floorplan-top check-floorplan-moved-sensor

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

# SLICE
# Each stage depends on its inputs and its own scripts. The settings in config.mk and the SDC are not tracked, so
# after an edit there the stage it concerns is cleaned by hand (ORFS targets clean_place, clean_cts and so on).
SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv) designs/rsch_slice.json

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RTL) build/rsch_slice/macros/fakeregfile_128x64.lib
	$(call orfs,rsch_slice) clean_synth
	$(call orfs,rsch_slice) synth

$(SLICE_BUILD)/floorplan.mk: $(SLICE_RESULTS)/1_synth.odb flow/floorplan.py
	$(OPENROAD_PYTHON) flow/floorplan.py slice --odb $< --out $(SLICE_BUILD)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.mk flow/scripts/slice_pins.tcl flow/scripts/pin_placement.tcl \
    flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl flow/scripts/scan_swap.tcl
	$(call orfs,rsch_slice) clean_floorplan
	$(call orfs,rsch_slice) floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$(call orfs,rsch_slice) clean_place
	$(call orfs,rsch_slice) $@

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call orfs,rsch_slice) $@

CTS_SCRIPTS := flow/scripts/cts_memory_clocks.tcl flow/scripts/cts_post.tcl flow/scripts/scan_reorder.tcl

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(call orfs,rsch_slice) clean_cts
	$(call orfs,rsch_slice) cts

# ROUTING
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(call orfs,rsch_slice) clean_route
	$(call orfs,rsch_slice) $@

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(call orfs,rsch_slice) $@

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(call orfs,rsch_slice) clean_finish
	$(call orfs,rsch_slice) finish

# TIMING VIEWS
# Each corner's view is written in a session of its own, since a second corner loaded beside it takes the first
# one's clock arcs. The top is built against the routed slice. CI synthesizes the top against the views of the
# placed slice (SLICE_VIEW_STAGE=3_place), which carry no clock tree.
SLICE_VIEW_STAGE ?= 6_final
timing_view = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/timing_view.tcl) CORNERS=$(2) \
  VIEW_STAGE=$(SLICE_VIEW_STAGE) RUN_LOG_NAME_STEM=timing_view_$(2)

# The final database comes with the GDS.
SLICE_VIEW_SOURCE := $(SLICE_RESULTS)/$(if $(filter 6_final,$(SLICE_VIEW_STAGE)),6_final.gds,$(SLICE_VIEW_STAGE).odb)

$(SLICE_RESULTS)/rsch_slice.lef: $(SLICE_VIEW_SOURCE) flow/scripts/timing_view.tcl
	$(call timing_view,rsch_slice,slow)
	$(call timing_view,rsch_slice,fast)
	$(call timing_view,rsch_slice,typical)

# PLACED REPORTS
# Timing at both corners, cell counts and a picture of the placed level, the slice with its clock tree.
report_placed = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/placed_report.tcl) REPORT_STAGE=$(2) \
  REPORT_IMAGE=$(abspath build/$(1))/$(2).png REPORT_OVERSAMPLE=$(3) RUN_LOG_NAME_STEM=placed_report

runs/rsch_slice_placed.png: $(SLICE_RESULTS)/4_cts.odb flow/scripts/placed_report.tcl flow/shrink_png.py
	$(call report_placed,rsch_slice,4_cts,1)
	python3 flow/shrink_png.py $(SLICE_BUILD)/4_cts.png $@

# FLOORPLAN TARGETS
check-floorplan: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py rsch_slice $<

# The check must reject a slice whose second chain is cut.
check-floorplan-cut-chain: $(SLICE_RESULTS)/3_3_place_gp.odb tests/cases/chain_cut.tcl
	PLACED_ODB=$< CUT_DEF=$(SLICE_BUILD)/chain_cut.def openroad -no_splash -exit tests/cases/chain_cut.tcl
	! $(OPENROAD_PYTHON) flow/check_floorplan.py rsch_slice $(SLICE_BUILD)/chain_cut.def --libraries $<

include flow/top.mk
