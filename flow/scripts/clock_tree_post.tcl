# Clock tree completion and the first timing repair on the built tree

source $::env(FLOW_SCRIPTS)/clock_net_util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of
# the free clock, on the same input net, so that it is clocked with the
# registers. The clock pin takes 25 fF at the end of a long wire, so that
# buffer is a strong one, of the kind with the least input load, which
# would otherwise slow the free clock's registers on the same net.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set leaf_drivers {}
foreach entry [clock_network_nets clk] {
  lassign $entry net kind gated
  if {$kind eq "leaf" && !$gated} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_drivers [$iterm getInst]
      }
    }
  }
}
foreach name $::sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach driver $leaf_drivers {
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  regexp {\[(\d+)} $name -> index
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take from the tree once clock_tree_built is set. The flow
# has dropped SDC_FILE by now, so the configuration passes the path again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]

# Repair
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
