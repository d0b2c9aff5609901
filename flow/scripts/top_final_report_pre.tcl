# Final report

# The platform gives M8 and M9, the top's mesh, no resistance, which stops
# the flow's own drop analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock slew on the extracted layout, for every corner (final_clock_slew.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final_pre.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/final_clock_slew.tcl
file delete $spef
