# Flat timing of the top with its four partitions, at one corner and mode
#
# Run by sta with FLAT_LIBS (the corner's Liberty files), FLAT_TOP and
# FLAT_PART (each level's final netlist and parasitics, as "netlist spef"),
# FLAT_SDC (the mode's constraints), FLAT_NAME (corner and mode, for the
# report) and FLAT_REPORT. The partitions' own registers are timed here,
# which the top's sign-off, on the partitions' timing views, leaves out.

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
lassign $::env(FLAT_TOP) top_netlist top_spef
lassign $::env(FLAT_PART) part_netlist part_spef
read_verilog $part_netlist
read_verilog $top_netlist
link_design ssbtx

# The constraints take the port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $top_spef
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ssbtx_part" *] {get_full_name $cell}]]
foreach instance $partitions {
  read_spef -path $instance $part_spef
}

set report [open $::env(FLAT_REPORT) w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report "$::env(FLAT_NAME): [llength $partitions] partitions"
puts $report [format "setup worst %.1f ps, total %.1f ps" $setup [total_negative_slack -max]]
puts $report [format "hold worst %.1f ps, total %.1f ps" $hold [total_negative_slack -min]]
close $report
report_parasitic_annotation >> $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(FLAT_REPORT)

set pass [expr {[llength $partitions] == 4 && $setup >= 0 && $hold >= 0}]
puts [format "FLAT %s %s: setup %.1f ps, hold %.1f ps" [expr {$pass ? "PASS" : "FAIL"}] $::env(FLAT_NAME) $setup $hold]
