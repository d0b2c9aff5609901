# Clock tree completion and the first timing repair on the built tree

source $::env(FLOW_SCRIPTS)/clock_net_util.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of
# the free clock, on the same input net, so that it is clocked with the
# registers. The clock pin takes 25 fF at the end of a long wire, so that
# buffer is a strong one, of the kind with the least input load, which
# would otherwise slow the free clock's registers on the same net. Where
# the nearest leaf buffer stands more than SRAM_CLOCK_FAR_UM from the pin,
# the wire's own load comes on top, and the buffer is the kit's strongest,
# BUFx24, so that the pin's slew stays within the clock slew limit at SS.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set sram_far_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set leaf_drivers {}
set sram_feeds {}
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
  set far [expr {$best_distance > $::env(SRAM_CLOCK_FAR_UM) * $dbu}]
  set buffer [odb::dbInst_create $block [expr {$far ? $sram_far_buffer : $sram_buffer}] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  if {[lsearch -exact $sram_feeds [[$best findITerm A] getNet]] < 0} {
    lappend sram_feeds [[$best findITerm A] getNet]
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked beside %s, %.1f um away, by %s" $name [$best getName] [expr {$best_distance / double($dbu)}] \
    [[$buffer getMaster] getName]]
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

# Nets that feed SRAM buffers
# Each SRAM buffer and its wire load a net of the tree that the tree
# builder sized without them. The driver of such a net is sized up, in its
# own threshold voltage, until the estimated slew at every pin of the net
# is within SRAM_FEED_SLEW_PS at SS, so that the repair below and the
# routing see the clock as it will stay. On the routed partitions these
# estimates came out 1 to 3 ps under extraction on those nets.
proc feed_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
estimate_parasitics -placement
foreach net $sram_feeds {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set before [feed_slew $net]
  set from [[$driver getMaster] getName]
  while {[feed_slew $net] > $::env(SRAM_FEED_SLEW_PS)} {
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> size flavor]} {
      break
    }
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    if {$next eq "" || [lsearch -exact $sizes $size] < 0} {
      break
    }
    $driver swapMaster [[ord::get_db] findMaster ${next}_$flavor]
    estimate_parasitics -placement
  }
  puts [format "SRAM feed %s: %.1f ps estimated, driver %s %s to %s, %.1f ps" [$net getName] $before [$driver getName] \
    $from [[$driver getMaster] getName] [feed_slew $net]]
}
detailed_placement
# The arrivals moved, so the port budgets are read again from the tree.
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
