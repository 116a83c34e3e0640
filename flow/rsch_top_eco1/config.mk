# The top of release 1.2 with the patched RTL. Only synthesis and the final stages run here; the layout comes
# from the ECO stage on release 1.2's routed database (flow/eco.mk).
include $(dir $(DESIGN_CONFIG))../rsch_top/config.mk

RTL_FILES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
  $(PROJECT_DIR)/designs/rsch_top_eco1.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out build/rsch_top_eco1/src/rtl/slice/%,$(RTL_FILES)))

# The final report must leave the rewired database as it is: no port register swap, only the supply mesh's
# resistance.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/eco_final_rc.tcl
