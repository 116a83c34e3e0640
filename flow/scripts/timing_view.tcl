source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# The constraints are read with the tree built and without a driving cell on the inputs, since
# write_timing_model would count that cell into every arc of the view.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(VIEW_STAGE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# The view carries the tree's insertion delay, and none of the port's source latency.
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
