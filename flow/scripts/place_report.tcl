# Timing and a trial global route of a placed level, for the run table

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"

set area 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr cells
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.0f [expr {$area / $dbu / $dbu}]]"

# The trial route leaves the database as it was; congestion is what counts.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -verbose
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
