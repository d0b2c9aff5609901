# Timing of the extracted layout, with the parasitics read for each corner
#
# The flow reads its parasitics once for all corners, which leaves the fast
# corner's hold a few picoseconds off sign-off's.

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner $::env(CORNERS) {
  puts $report "setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $corner]]"
  puts $report "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $report "hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $corner]]"
  puts $report "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -scene $corner]]"
}
close $report
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
