export PLATFORM = asap7
export DESIGN_NAME = rsch_top
export DESIGN_NICKNAME = rsch_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
# Another copy of the slice views can be named in the environment.
SLICE_RESULTS ?= $(abspath $(WORK_HOME)/../rsch_slice/results)

# The top runs on 12 threads (15 cores on the build machine); results repeat at this count.
export NUM_CORES = 12
export OR_SEED = 7

# SOURCES
# The RTL list is the design description's, shared with sign-off. The slice comes in as its abstract, so its
# RTL is left out.
export SYNTH_HDL_FRONTEND = slang
RTL_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(PROJECT_DIR)/designs/rsch_top.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/slice/%,$(RTL_FILES)))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/rsch_top.sdc

# MACROS
# The flow-table bank's Liberty is a run-time copy without internal power, made by flow.mk. The sensor has a view
# for each corner, the slice one for each corner written from its database with the clock tree.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PROJECT_DIR)/views/tv_sensor.lef \
  $(SLICE_RESULTS)/rsch_slice.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/macros/fakeram_256x128.lib $(PROJECT_DIR)/views/tv_sensor_ss.lib \
  $(SLICE_RESULTS)/rsch_slice_slow.lib
# The slice's layout is merged once the folder holds its routed GDS, and stands as an empty cell until then.
SLICE_GDS := $(wildcard $(SLICE_RESULTS)/6_final.gds)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*|tv_sensor$(if $(SLICE_GDS),,|rsch_slice)

# CORNERS
# Repair against the slice's own views kept less hold at the slice's ports than its budgets ask (check-budgets,
# top-final-4). The fast corner reads a copy of the slice's fast view that asks the budgets, and a third corner,
# slowhold, reads the slow copy for hold repair at the slow corner (budget_view.py, made by top.mk). The slow
# corner keeps the slice's own view for setup. Sign-off and our checks read only the slice's own views.
export CORNER = WC
export CORNERS = slow fast slowhold
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/macros/fakeram_256x128.lib \
  $(PROJECT_DIR)/views/tv_sensor_ff.lib $(WORK_HOME)/macros/rsch_slice_fast_budget.lib
export SLOWHOLD_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WORK_HOME)/macros/fakeram_256x128.lib \
  $(PROJECT_DIR)/views/tv_sensor_ss.lib $(WORK_HOME)/macros/rsch_slice_slow_budget.lib
# The typical corner serves only the top's own views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(WORK_HOME)/macros/fakeram_256x128.lib \
  $(PROJECT_DIR)/views/tv_sensor_tt.lib $(SLICE_RESULTS)/rsch_slice_typical.lib
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# floorplan.py writes the outline and the macro placement from the slice's size.
-include $(WORK_HOME)/floorplan.mk
export TOP_MACRO_PLACEMENT = $(WORK_HOME)/macro_placement.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_supply_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
export PLACE_DENSITY = 0.62
# Global placement leaves some port buffers and their repair buffers inside the blocked channels, up to 32 um from
# the spine, beyond the detailed placer's default reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 40}

# CLOCK TREE
# Port budgets count from the built tree's mean arrival, so timing repair waits for top_cts_post.tcl, which reads
# the constraints again. The flow no longer knows SDC_FILE at that stage, hence a name of our own.
export LEVEL_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# With BUFx24 alone the builder's tree reached 427 ps at the slow corner, 414 with BUFx12. The builder treats the
# two flow-table banks as one obstruction, so it moved every buffer meant for the registers between them 20 to
# 40 um out to the banks' outer edges; it keeps its own places here, and legalization moves the few that land on
# a bank. Each slice's ring_clk pin gets a cluster of its own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -no_obstruction_aware \
  -macro_clustering_max_diameter 30
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals run on M2 to M7, and M8 and M9 carry only the supply mesh. Repair at global route aims 20% inside the
# slew and capacitance limits, since top-final-1 came out of detailed routing with 19 pins up to 4% over the
# slew limit and no repair runs after it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt.tcl

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
