export PLATFORM = asap7
export DESIGN_NAME = rsch_slice
export DESIGN_NICKNAME = rsch_slice

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export NUM_CORES = 8
export OR_SEED = 7

# SOURCES
# The RTL list is the design description's, shared with sign-off.
export SYNTH_HDL_FRONTEND = slang
RTL_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(PROJECT_DIR)/designs/rsch_slice.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rsch_slice.sdc

# MACROS
# The register file's Liberty is a run-time copy without internal power, made by flow.mk.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/macros/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the slice's views for the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# SYNTHESIS
# Flops and clock buffers take the first threshold named. The platform's adder map (FAx1, HAxp5) is slow at
# this clock, so adders are left to ABC.
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# floorplan.py writes the outline from the synthesized area.
-include $(WORK_HOME)/floorplan.mk
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
# Scan flops take the plain flops' places before placement, so that the placer sees their size.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
# Spare groups are placed and fixed once the cells have places, and the chains are then stitched by location.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Port budgets count from the built tree's mean arrival, so timing repair waits for cts_post.tcl, which reads the
# constraints again. The flow no longer knows SDC_FILE at that stage, hence a name of our own.
export LEVEL_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_memory_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# FINISH
# A setup ECO on the routed database: regular-threshold cells on paths short of VT_SWAP_TARGET ps take their
# low-threshold twins, which keep footprint and pins (vt_swap.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/vt_swap.tcl
# The target is the release's setup target of 16 ps with 4 ps to spare, since the flow's extraction gave the
# sign-off's slack to 0.01 ps (slice-spares-1).
export VT_SWAP_TARGET = 20
