# TOP
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv) designs/rsch_top.json

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) views/tv_sensor.lef $(SLICE_RESULTS)/rsch_slice.lef \
    build/rsch_top/macros/fakeram_256x128.lib
	$(call orfs,rsch_top) clean_synth
	$(call orfs,rsch_top) synth

$(TOP_BUILD)/floorplan.mk: $(TOP_RESULTS)/1_synth.odb flow/floorplan.py
	$(OPENROAD_PYTHON) flow/floorplan.py top --odb $< --out $(TOP_BUILD)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.mk flow/scripts/top_pins.tcl flow/scripts/pin_placement.tcl \
    flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl flow/scripts/top_supply_pins.tcl
	$(call orfs,rsch_top) clean_floorplan
	$(call orfs,rsch_top) floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,rsch_top) $@

runs/rsch_top_placed.png: $(TOP_RESULTS)/3_3_place_gp.odb flow/scripts/placed_report.tcl flow/shrink_png.py
	$(call report_placed,rsch_top,3_3_place_gp,3)
	python3 flow/shrink_png.py --downsample 3 $(TOP_BUILD)/3_3_place_gp.png $@


check-floorplan-top: $(TOP_RESULTS)/3_3_place_gp.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py rsch_top $<

# The check must reject a top whose sensor has moved 30 um off its place.
check-floorplan-moved-sensor: $(TOP_RESULTS)/3_3_place_gp.odb tests/cases/sensor_moved.tcl
	PLACED_ODB=$< MOVED_DEF=$(TOP_BUILD)/sensor_moved.def openroad -no_splash -exit tests/cases/sensor_moved.tcl
	! $(OPENROAD_PYTHON) flow/check_floorplan.py rsch_top $(TOP_BUILD)/sensor_moved.def --libraries $<
