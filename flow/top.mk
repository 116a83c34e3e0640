# TOP
# The top reads the slice's views from SLICE_VIEWS, by default the slice's own results. A copy kept elsewhere can
# be named there (SLICE_VIEWS=DIR make top-route) while the slice is rebuilt; it has no rule here, so make takes it
# as it stands. The ORFS configuration gets the folder as SLICE_RESULTS.
SLICE_VIEWS ?= $(SLICE_RESULTS)
top_orfs = $(call orfs,rsch_top) SLICE_RESULTS=$(abspath $(SLICE_VIEWS))

.PHONY: top-cts top-grt top-route top-final top-views top-routed-report top-bumps

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-views: $(TOP_RESULTS)/rsch_top.lef
top-routed-report: runs/rsch_top_routed.png

# The design description feeds synthesis only through its file list, so the list is stamped, not the description:
# a change to its bench list leaves the top's stages alone.
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) $(TOP_BUILD)/rtl_files.txt

$(TOP_BUILD)/rtl_files.txt: designs/rsch_top.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# BUDGET VIEWS
# The flow repairs hold against copies of the slice's fast and slow views that ask the slice's port budgets
# (budget_view.py): the fast copy for the fast corner, the slow copy for a third corner, slowhold, that only hold
# repair needs. The real views stay the slow corner's and sign-off's.
build/rsch_top/macros/rsch_slice_%_budget.lib: $(SLICE_VIEWS)/rsch_slice_%.lib flow/budget_view.py
	@mkdir -p $(@D)
	python3 flow/budget_view.py $< $@

.SECONDARY: build/rsch_top/macros/rsch_slice_fast_budget.lib build/rsch_top/macros/rsch_slice_slow_budget.lib
# Each stage depends on the settings, the macros' views, its own scripts and the previous stage's database, all by
# content (flow.mk).
TOP_SETTINGS := $(call stamp,flow/rsch_top/config.mk flow/sdc/rsch_top.sdc flow/scripts/set_rc.tcl \
  views/tv_sensor.lef views/tv_sensor_ss.lib views/tv_sensor_ff.lib build/rsch_top/macros/fakeram_256x128.lib \
  $(SLICE_VIEWS)/rsch_slice.lef $(SLICE_VIEWS)/rsch_slice_slow.lib $(SLICE_VIEWS)/rsch_slice_fast.lib \
  build/rsch_top/macros/rsch_slice_fast_budget.lib build/rsch_top/macros/rsch_slice_slow_budget.lib)

$(TOP_RESULTS)/1_synth.odb: $(call stamp,$(TOP_RTL)) $(TOP_SETTINGS)
	$(top_orfs) clean_synth
	$(top_orfs) synth

# floorplan.py plans both levels. Its results replace the top's files only when they differ (flow.mk).
$(TOP_BUILD)/floorplan.mk: $(call stamp,$(TOP_RESULTS)/1_synth.odb flow/floorplan.py)
	$(OPENROAD_PYTHON) flow/floorplan.py top --odb $(TOP_RESULTS)/1_synth.odb --out $(TOP_BUILD)

$(TOP_BUILD)/macro_placement.tcl: $(TOP_BUILD)/floorplan.mk ;

$(TOP_RESULTS)/2_floorplan.odb: $(call stamp,$(TOP_BUILD)/floorplan.mk $(TOP_BUILD)/macro_placement.tcl \
    flow/scripts/top_pins.tcl flow/scripts/pin_placement.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl \
    flow/scripts/top_supply_pins.tcl flow/scripts/scan_swap.tcl) $(TOP_SETTINGS)
	$(top_orfs) clean_floorplan
	$(top_orfs) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)) \
    $(TOP_SETTINGS)
	$(top_orfs) clean_place
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(call stamp,$(TOP_RESULTS)/3_3_place_gp.odb) $(TOP_SETTINGS)
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
TOP_CTS_SCRIPTS := flow/scripts/top_cts_clocks.tcl flow/scripts/top_cts_post.tcl flow/scripts/scan_reorder.tcl

$(TOP_RESULTS)/4_cts.odb: $(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)) $(TOP_SETTINGS)
	$(top_orfs) clean_cts
	$(top_orfs) do-cts

# ROUTING
$(TOP_RESULTS)/5_1_grt.odb: $(call stamp,$(TOP_RESULTS)/4_cts.odb flow/scripts/top_grt.tcl) $(TOP_SETTINGS)
	$(top_orfs) clean_route
	$(top_orfs) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(call stamp,$(TOP_RESULTS)/5_1_grt.odb) $(TOP_SETTINGS)
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report reads the parasitics once for each corner and needs resistance on M8 and M9 for its drop
# analysis (top_final_rc.tcl). The slice's layout is merged into the GDS.
$(TOP_RESULTS)/6_final.gds: $(call stamp,$(TOP_RESULTS)/5_route.odb flow/scripts/top_final_rc.tcl \
    $(SLICE_VIEWS)/6_final.gds) $(TOP_SETTINGS)
	$(top_orfs) clean_finish
	$(top_orfs) do-finish
	$(top_orfs) do-gds

# HAND-OFF VIEWS
# Abstract and one Liberty view a corner of the routed top, each corner in a session of its own.
$(TOP_RESULTS)/rsch_top.lef: $(call stamp,$(TOP_RESULTS)/6_final.gds flow/scripts/timing_view.tcl) $(TOP_SETTINGS)
	$(call timing_view,rsch_top,slow) VIEW_STAGE=6_final SLICE_RESULTS=$(abspath $(SLICE_VIEWS))
	$(call timing_view,rsch_top,fast) VIEW_STAGE=6_final SLICE_RESULTS=$(abspath $(SLICE_VIEWS))
	$(call timing_view,rsch_top,typical) VIEW_STAGE=6_final SLICE_RESULTS=$(abspath $(SLICE_VIEWS))

# PICTURES
runs/rsch_top_placed.png: $(call stamp,$(TOP_RESULTS)/3_3_place_gp.odb flow/scripts/placed_report.tcl \
    flow/shrink_png.py)
	$(call report_placed,rsch_top,3_3_place_gp,3) SLICE_RESULTS=$(abspath $(SLICE_VIEWS))
	python3 flow/shrink_png.py --downsample 3 $(TOP_BUILD)/3_3_place_gp.png $@

runs/rsch_top_routed.png: $(call stamp,$(TOP_RESULTS)/6_final.gds flow/scripts/top_routed_image.tcl \
    flow/shrink_png.py)
	$(top_orfs) run RUN_SCRIPT=$(abspath flow/scripts/top_routed_image.tcl) REPORT_IMAGE=$(TOP_BUILD)/6_final.png \
	  REPORT_OVERSAMPLE=3 RUN_LOG_NAME_STEM=routed_image
	python3 flow/shrink_png.py --downsample 3 $(TOP_BUILD)/6_final.png $@

# FLOORPLAN CHECKS
check-floorplan-top: $(TOP_RESULTS)/3_3_place_gp.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py rsch_top $<

# The check must reject a top whose sensor has moved 30 um off its place.
check-floorplan-moved-sensor: $(TOP_RESULTS)/3_3_place_gp.odb tests/cases/sensor_moved.tcl
	PLACED_ODB=$< MOVED_DEF=$(TOP_BUILD)/sensor_moved.def openroad -no_splash -exit tests/cases/sensor_moved.tcl
	! $(OPENROAD_PYTHON) flow/check_floorplan.py rsch_top $(TOP_BUILD)/sensor_moved.def --libraries $<

# BUMPS
# Feed points of the supply mesh for the drop analysis at sign-off, as the [power] sources of its configuration.
top-bumps: $(TOP_BUILD)/bumps.toml

$(TOP_BUILD)/bumps.toml: $(call stamp,$(TOP_RESULTS)/2_floorplan.odb flow/scripts/top_bumps.tcl)
	BUMPS_STAGE=$(TOP_RESULTS)/2_floorplan.odb BUMPS_FILE=$@ openroad -no_splash -exit flow/scripts/top_bumps.tcl
