# Abstract and one corner's timing view of the placed partition
#
# The constraints are read without set_driving_cell, which names the slow
# library and would count the clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
