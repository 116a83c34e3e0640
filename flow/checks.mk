CHECKS := build/checks
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

# LAYOUT AND PARASITICS
# The final netlists and extracted SPEF that signoff writes for each level. PARASITICS=estimated puts views from
# earlier databases in their place, with parasitics estimated from placement (or ESTIMATE=global_routing on a
# globally routed database).
SIGNOFF_OUT ?= build/signoff
TOP_DATABASE ?= build/rsch_top/results/6_final.odb
SLICE_DATABASE ?= build/rsch_slice/results/6_final.odb
SLICE_SYNTH_DATABASE ?= build/rsch_slice/results/1_synth.odb
TOP_NETLIST ?= $(SIGNOFF_OUT)/rsch_top/layout/final.v
SLICE_NETLIST ?= $(SIGNOFF_OUT)/rsch_slice/layout/final.v
TOP_SPEF_slow ?= $(SIGNOFF_OUT)/rsch_top/parasitics/SS.spef
TOP_SPEF_fast ?= $(SIGNOFF_OUT)/rsch_top/parasitics/FF.spef
SLICE_SPEF_slow ?= $(SIGNOFF_OUT)/rsch_slice/parasitics/SS.spef
SLICE_SPEF_fast ?= $(SIGNOFF_OUT)/rsch_slice/parasitics/FF.spef
SLICE_VIEW_slow ?= build/rsch_slice/results/rsch_slice_slow.lib

PARASITICS ?= extracted
ESTIMATE ?= placement
ESTIMATE_TOP_DATABASE ?= build/rsch_top/results/3_3_place_gp.odb
ESTIMATE_SLICE_DATABASE ?= build/rsch_slice/results/5_1_grt.odb
ESTIMATED := $(CHECKS)/estimated
ifeq ($(PARASITICS),estimated)
TOP_DATABASE := $(ESTIMATE_TOP_DATABASE)
SLICE_DATABASE := $(ESTIMATE_SLICE_DATABASE)
TOP_NETLIST := $(ESTIMATED)/rsch_top.v
SLICE_NETLIST := $(ESTIMATED)/rsch_slice.v
TOP_SPEF_slow := $(ESTIMATED)/rsch_top.spef
TOP_SPEF_fast := $(ESTIMATED)/rsch_top.spef
SLICE_SPEF_slow := $(ESTIMATED)/rsch_slice.spef
SLICE_SPEF_fast := $(ESTIMATED)/rsch_slice.spef
endif

# LIBERTY
# The platform's SS and FF views of every threshold, the memories' own views and the sensor's. The slice is read
# as its netlist, never as its Liberty.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_cells = $(foreach vt,R L SL,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
MEMORY_LIBERTY := $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeregfile_128x64.lib
LIBERTY_slow := $(call asap7_cells,SS) $(MEMORY_LIBERTY) views/tv_sensor_ss.lib
LIBERTY_fast := $(call asap7_cells,FF) $(MEMORY_LIBERTY) views/tv_sensor_ff.lib

# ESTIMATED VIEWS
# Each level's netlist and SPEF from its latest database, for flat timing before both levels are routed.
$(ESTIMATED)/rsch_top.v: $(ESTIMATE_TOP_DATABASE) flow/estimated_parasitics.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ SPEF=$(@:.v=.spef) ESTIMATE=$(ESTIMATE) PROJECT_DIR=$(CURDIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBERTY="$(LIBERTY_slow) $(SLICE_VIEW_slow)" \
	  openroad -no_splash -exit flow/estimated_parasitics.tcl > $(@:.v=.log)

$(ESTIMATED)/rsch_slice.v: $(ESTIMATE_SLICE_DATABASE) flow/estimated_parasitics.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ SPEF=$(@:.v=.spef) ESTIMATE=$(ESTIMATE) PROJECT_DIR=$(CURDIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBERTY="$(LIBERTY_slow)" \
	  openroad -no_splash -exit flow/estimated_parasitics.tcl > $(@:.v=.log)

FLAT_VIEWS := $(if $(filter estimated,$(PARASITICS)),$(ESTIMATED)/rsch_top.v $(ESTIMATED)/rsch_slice.v)

# FLAT TIMING
# Both levels read as one netlist with each level's parasitics, one session for each mode and corner. Every
# driver with a load must be annotated, and UNANNOTATED_LIMIT admits a stated few where extraction leaves nets out.
UNANNOTATED_LIMIT ?= 0

flat_env = SIGNOFF_MODE=$(1) CORNER=$(2) LIBERTY="$(LIBERTY_$(2))" SDC=flow/sdc/rsch_top.sdc \
  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) TOP_SPEF=$(TOP_SPEF_$(2)) \
  SLICE_SPEF=$(SLICE_SPEF_$(2)) UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT)

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

.PHONY: flat-timing check-budgets check-targets flat-timing-bad check-budgets-bad check-targets-bad area-table \
  area-table-bad

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%: $(FLAT_VIEWS)
	rm -rf $(CHECKS)/flat_timing/$*
	mkdir -p $(CHECKS)/flat_timing/$*
	$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) REPORTS=$(CHECKS)/flat_timing/$* \
	  sta -no_splash -exit flow/flat_timing.tcl > $(CHECKS)/flat_timing/$*/sta.log 2>&1 || true
	cat $(CHECKS)/flat_timing/$*/summary.txt 2>/dev/null || true
	grep "^FLAT TIMING" $(CHECKS)/flat_timing/$*/sta.log || echo "FLAT TIMING FAIL $*: no result"
	grep -q "^FLAT TIMING PASS" $(CHECKS)/flat_timing/$*/sta.log

# SLICE PORT BUDGETS
# What the top gives each pin of every slice instance, against the slice's own external delays.
check-budgets: $(addprefix check-budgets-,$(FLAT_RUNS))

check-budgets-%: $(FLAT_VIEWS)
	rm -rf $(CHECKS)/budgets/$*
	mkdir -p $(CHECKS)/budgets/$*
	$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) REPORTS=$(CHECKS)/budgets/$* \
	  sta -no_splash -exit flow/check_budgets.tcl > $(CHECKS)/budgets/$*/sta.log 2>&1 || true
	cat $(CHECKS)/budgets/$*/budgets.txt 2>/dev/null || true
	grep "^over budget\|^BUDGETS" $(CHECKS)/budgets/$*/sta.log || echo "BUDGETS FAIL $*: no result"
	grep -q "^BUDGETS PASS" $(CHECKS)/budgets/$*/sta.log

# LAYOUT TARGETS
# Each level's final database with its slow-corner SPEF, or estimated parasitics with PARASITICS=estimated. The
# top's slices are timed by their Liberty here.
targets_run = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -python -no_splash -exit flow/check_targets.py \
  $(1) $(2) --sdc flow/sdc/$(1).sdc --liberty $(LIBERTY_slow) $(3) --inserted build/$(1)/results/3_3_place_gp.odb \
  $(if $(filter estimated,$(PARASITICS)),--estimate $(ESTIMATE),--spef $(4))

check-targets: check-targets-rsch_slice check-targets-rsch_top

check-targets-rsch_slice:
	mkdir -p $(CHECKS)/targets
	$(call targets_run,rsch_slice,$(SLICE_DATABASE),--synth $(SLICE_SYNTH_DATABASE),$(SLICE_SPEF_slow)) \
	  > $(CHECKS)/targets/rsch_slice.log 2>&1; status=$$?; \
	  grep -E "^(ok|MISS|note|TARGETS|  )" $(CHECKS)/targets/rsch_slice.log; exit $$status

check-targets-rsch_top:
	mkdir -p $(CHECKS)/targets
	$(call targets_run,rsch_top,$(TOP_DATABASE),$(SLICE_VIEW_slow),$(TOP_SPEF_slow)) \
	  > $(CHECKS)/targets/rsch_top.log 2>&1; status=$$?; \
	  grep -E "^(ok|MISS|note|TARGETS|  )" $(CHECKS)/targets/rsch_top.log; exit $$status

# AREA BY UNIT
# The top's standard cells after synthesis, by unit and kind, as a table for the specification and run records.
AREA_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
AREA_TABLE ?= $(TOP_BUILD)/area_table.rst

area-table:
	python3 flow/area_table.py $(AREA_NETLIST) -o $(AREA_TABLE)

# BAD INPUTS
# Each check must reject a damaged copy of its input, for the reason named in the grep.
CASES := $(CHECKS)/cases

# The top's parasitics without the nets that reach u_slice2: the flat run must refuse to time them.
flat-timing-bad: $(FLAT_VIEWS)
	mkdir -p $(CASES)/unannotated
	python3 tests/cases/edit_spef.py $(TOP_SPEF_slow) $(CASES)/unannotated/rsch_top.spef --drop 'u_slice2:*'
	$(call flat_env,func,slow) TOP_SPEF=$(CASES)/unannotated/rsch_top.spef REPORTS=$(CASES)/unannotated \
	  sta -no_splash -exit flow/flat_timing.tcl > $(CASES)/unannotated/sta.log 2>&1; test $$? -ne 0
	grep "^FLAT TIMING FAIL.*loaded drivers have no parasitics" $(CASES)/unannotated/sta.log

# The ring link from u_slice3 into u_slice1 made ten times longer: u_slice1's ring inputs must exceed their budget.
check-budgets-bad: $(FLAT_VIEWS)
	mkdir -p $(CASES)/slow_ring
	python3 tests/cases/edit_spef.py $(TOP_SPEF_slow) $(CASES)/slow_ring/rsch_top.spef --scale 'u_slice1:ring_in_*' 10
	$(call flat_env,func,slow) TOP_SPEF=$(CASES)/slow_ring/rsch_top.spef REPORTS=$(CASES)/slow_ring \
	  sta -no_splash -exit flow/check_budgets.tcl > $(CASES)/slow_ring/sta.log 2>&1; test $$? -ne 0
	grep "^over budget: u_slice1 ring_\* input max" $(CASES)/slow_ring/sta.log

# The top with 40% SLVT cells, an M3 wire across the sensor, a buffer inside its keep-out, a wider die, and
# a spare group without its XOR between the banks and a spare input left open.
check-targets-bad:
	mkdir -p $(CASES)
	TARGET_ODB=$(TOP_DATABASE) SLVT_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  BROKEN_ODB=$(CASES)/targets_broken.odb openroad -no_splash -exit tests/cases/targets_broken.tcl
	$(call targets_run,rsch_top,$(CASES)/targets_broken.odb,$(SLICE_VIEW_slow),$(TOP_SPEF_slow)) \
	  > $(CASES)/targets_broken.log 2>&1; test $$? -ne 0
	grep "^MISS  rsch_top: SLVT" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: no wire or via below M6 over the sensor, found 1 (\['crossing_wire on M3'\])" \
	  $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: no cell within" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: outline [0-9.]*:1 (at most 1.82:1)" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: every spare group holds each kind" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: every spare gate input .* tied through a tie cell" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: each of [0-9]* places on the rows" $(CASES)/targets_broken.log
	grep "^MISS  rsch_top: every spare and tie cell has the cell, place and orientation" $(CASES)/targets_broken.log

# A netlist cut off inside a cell's connections: the table must not be written from the part that was read.
area-table-bad:
	mkdir -p $(CASES)/area_table
	rm -f $(CASES)/area_table/area_table.rst
	python3 flow/area_table.py tests/cases/area_table_cut.v -o $(CASES)/area_table/area_table.rst \
	  > $(CASES)/area_table/area_table.log 2>&1; test $$? -ne 0
	grep "^AREA TABLE FAIL: .*the file ends inside the statement that begins at line 49" \
	  $(CASES)/area_table/area_table.log
	test ! -e $(CASES)/area_table/area_table.rst
