# Abstract and one corner's timing view of the routed partition
#
# The constraints are read without set_driving_cell, which names the slow
# library and would count the clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/final
file mkdir $views
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
