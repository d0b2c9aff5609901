# Timing of the global routes at each corner, for the run table

set report [open $::env(REPORTS_DIR)/5_global_route.txt w]
foreach corner $::env(CORNERS) {
  puts $report "setup_wns_ps_$corner [format %.1f [worst_slack -max -scene $corner]]"
  puts $report "setup_tns_ps_$corner [format %.1f [total_negative_slack -max -scene $corner]]"
  puts $report "hold_wns_ps_$corner [format %.1f [worst_slack -min -scene $corner]]"
  puts $report "hold_tns_ps_$corner [format %.1f [total_negative_slack -min -scene $corner]]"
}
close $report
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -violators
