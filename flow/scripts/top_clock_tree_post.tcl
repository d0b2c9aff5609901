# Timing repair on the built tree

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Repair
estimates_after_extraction
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
foreach corner $::env(CORNERS) {
  puts $report "setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $corner]]"
  puts $report "hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $corner]]"
}
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $report
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
