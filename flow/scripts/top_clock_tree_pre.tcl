# ssbtx clock trunk, tap trees and their balance against the partitions

source $::env(FLOW_SCRIPTS)/top_clock_util.tcl
set block [ord::get_db_block]

proc port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A clock buffer at x, y (um) on the input net, driving a new net named
# after it. Netlist readers refuse a net and a cell of the same name.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A line of clock buffers at the given points (um), the first on the input
# net; returns the last
proc clock_line {name master input points} {
  set index 0
  foreach point $points {
    set inst [clock_buffer ${name}_$index $master {*}$point $input]
    set input [output_net $inst]
    incr index
  }
  return $inst
}

# Estimates follow extraction, so that the balance made here holds on the
# routed layout. The trunk and feed wires are priced by the layers that they
# will take.
estimates_after_extraction
set_routing_layers -clock M6-M7

# Floorplan
# In name order, so that u_part0 stands west: the handles' own strings sort
# by where the objects lie in memory.
set partitions [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssbtx_part"} {$inst getName} else continue
}]] {$block findInst $name}]
set part_box [[lindex $partitions 0] getBBox]
set south_top [microns [$part_box yMin]]
set north_bottom [microns [$part_box yMax]]
set south_y [expr {$south_top / 2}]
set north_y [expr {($north_bottom + [microns [[$block getDieArea] yMax]]) / 2}]
set west_edge $::env(TOP_WEST_WIDTH)
set part_x [lmap inst $partitions {lindex [pin_xy [$inst findITerm clk]] 0}]
lassign $part_x part0_x part1_x part2_x part3_x

# Top sinks
# Every clock pin on the port's net is taken off it and hung on the trunk
# or on one of the taps below.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set srams {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "ssbtx_part"} {
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# Trunk
# Four lines of repeaters start beside the clock pin at the foot of the
# middle channel, with no more than about 55 um of wire to a stage, so that
# the clock keeps its slew. Two run on M6 west and east along the south
# strip to the foot of each outer channel, half way between two partition
# clock pins, where one buffer for each partition drives its clock pin, so
# that every partition clock pin has the same wire and cells from the clock
# pin. The third runs on M7 up the middle channel to the north channel, the
# fourth on M6 along the south strip to the west region.
set trunk_master BUFx16f_ASAP7_75t_R
set root_x [port_x clk]
set upper [expr {$south_y + 1.0}]
set lower [expr {$south_y - 1.0}]
set west_x [expr {($part0_x + $part1_x) / 2}]
set east_x [expr {($part2_x + $part3_x) / 2}]
set west_line [clock_line clk_west $trunk_master $clock_net [list [list [expr {$root_x - 1.0}] $upper] [list $part1_x $upper]]]
set east_line [clock_line clk_east $trunk_master $clock_net [list [list [expr {$root_x + 1.0}] $upper] [list $part2_x $upper]]]
set branches {}
foreach inst $partitions index {0 1 2 3} line [list $west_line $west_line $east_line $east_line] x {west_x west_x east_x east_x} {
  set branch [clock_buffer clk_branch$index $trunk_master [set $x] $south_y [output_net $line]]
  [$inst findITerm clk] connect [output_net $branch]
  lappend branches $branch
}
set north_line [clock_line clk_north $trunk_master $clock_net \
  [list [list $root_x [expr {$south_y + 2.0}]] [list $root_x [expr {($south_y + $north_y) / 2}]]]]

# The west feed turns north at the west region's edge and ends level with
# the middle of its registers.
set count 0
set west_y 0.0
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  if {$x < $west_edge} {
    set west_y [expr {$west_y + $y}]
    incr count
  }
}
set west_y [expr {$west_y / $count}]
set feed_x [expr {$west_edge - 4.0}]
set points [list [list $root_x $lower] [list $part1_x $lower] [list $west_x $lower] [list $part0_x $lower] [list $feed_x $lower]]
set steps [expr {int(ceil(($west_y - $lower) / 50.0))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $feed_x [expr {$lower + ($west_y - $lower) * $step / $steps}]]
}
set west_feed [clock_line clk_feed $trunk_master $clock_net $points]
lassign [pin_xy [$west_feed findITerm Y]] feed_x feed_y
set west_stages [lrange [lmap index [lsearch -all $points *] {$block findInst clk_feed_$index}] 4 end]

# The stage of the west feed nearest to a point
proc feed_stage {stages x y} {
  set best ""
  foreach stage $stages {
    lassign [pin_xy [$stage findITerm Y]] stage_x stage_y
    set distance [expr {abs($stage_x - $x) + abs($stage_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $stage
      set best_distance $distance
    }
  }
  return $best
}

# Taps
# Each partition's share of the south strip hangs on a tap beside that
# partition's clock pin, on the same branch, and the north channel's
# registers on one at the top of the middle channel. The west region's free
# registers hang on a tap at the end of its feed. Each SRAM and each clock
# gate gets a tap of its own beside it, so that it is balanced apart from
# the free registers. The tree builder would otherwise give the SRAMs a
# macro tree of their own, and balance the gated branches only coarsely.
# The west region's taps take the clock a stage before the feed's stage
# nearest to them, so that their trees, which are the slowest, still leave
# room for a delay line; feed stages left without a load go.
set tap_master BUFx4_ASAP7_75t_R
set taps {}
foreach index {0 1 2 3} x $part_x branch $branches {
  lappend taps [clock_buffer clk_tap_south$index $tap_master $x [expr {$south_y - 2.0}] [output_net $branch]]
}
set west_tap [clock_buffer clk_tap_west $tap_master $feed_x $feed_y [output_net [lindex $west_stages end-1]]]
lappend taps $west_tap
lappend taps [clock_buffer clk_tap_north $tap_master $root_x $north_y [output_net $north_line]]
set register_taps $taps

proc own_tap {iterm stages} {
  lassign [pin_xy $iterm] x y
  set name clk_tap_[string map {. _} [[$iterm getInst] getName]]
  set stage [lsearch $stages [feed_stage $stages $x $y]]
  set stage [lindex $stages [expr {max($stage - 1, 0)}]]
  set tap [clock_buffer $name BUFx4_ASAP7_75t_R $x $y [output_net $stage]]
  $iterm connect [output_net $tap]
  return $tap
}

foreach iterm $srams {
  lappend taps [own_tap $iterm $west_stages]
}

# Registers in the west region go to its tap, those in the south strip to
# the tap of the nearest partition, those in the north channel to its tap,
# and the few elsewhere to the nearest of these. A clock gate's own tap is
# never shared, since a register on it would sit a tree level behind the
# gate's branch and delay the gate's registers.
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend taps [own_tap $iterm $west_stages]
    continue
  }
  set best ""
  foreach tap $register_taps {
    lassign [pin_xy [$tap findITerm Y]] tap_x tap_y
    set name [$tap getName]
    if {$x < $west_edge} {
      set distance [expr {$name eq "clk_tap_west" ? 0 : 1e9}]
    } elseif {$y < $south_top} {
      set distance [expr {[string match clk_tap_south* $name] ? abs($x - $tap_x) : 1e9}]
    } elseif {$y > $north_bottom} {
      set distance [expr {$name eq "clk_tap_north" ? 0 : 1e9}]
    } else {
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  $iterm connect [output_net $best]
}

# Feed stages without a load
foreach stage [lreverse $west_stages] {
  set net [output_net $stage]
  if {[llength [$net getITerms]] > 1} {
    break
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

# aclk
# Its registers lie in the west region under its pin, where its tap stands.
set axi_net [[$block findBTerm aclk] getNet]
set axi_sinks [lmap iterm [$axi_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
foreach iterm $axi_sinks {
  $iterm disconnect
}
set axi_tap [clock_buffer aclk_tap $tap_master [port_x aclk] [expr {$north_y - 2.0}] $axi_net]
foreach iterm $axi_sinks {
  $iterm connect [output_net $axi_tap]
}

# Tap trees
# The builder gets the tap nets and the nets behind the clock gates. Without
# the list it would buffer the trunk again.
set tree_nets {}
foreach tap [concat $taps [list $axi_tap]] {
  set net [output_net $tap]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}

# Buffers alone, so that every level keeps the edge's sense and the taps'
# delay lines see the same kind of cell below them.
set_dont_use $::env(DONT_USE_CELLS)
set tree_cells {}
foreach size {4 6f 8 12f 16f 24} {
  foreach flavor {R L SL} {
    lappend tree_cells BUFx${size}_ASAP7_75t_$flavor
  }
}
# A tree wire longer than TOP_TREE_WIRE_UM gets a repeater. The estimates
# read the slew at the far end of a long tree wire some 10 ps lower than
# sign-off's parasitics do, so a long wire that the builder sizes to the
# 50 ps clock limit can break it once routed.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells -apply_ndr none \
  -distance_between_buffers $::env(TOP_TREE_WIRE_UM)

# Balance
# The partitions' registers are clocked at the partition clock pin's arrival
# plus the latency of the partition's timing view, at the pin's slew: its
# max_clock_tree_path late at the slow corner and its min_clock_tree_path
# early at the fast one. Each tap gets a line of delay buffers in front of
# it, so that the mean arrivals of its registers meet both times as nearly
# as they can. aclk's tap then gets the means of the core clock's
# registers.
proc delay_line {tap} {
  set cells {}
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match [$tap getName]_delay* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $cells
}

# Adds delay buffers in front of the tap, or takes them away, up to count
proc set_delay_count {tap count} {
  lassign [pin_xy [$tap findITerm A]] x y
  for {set have [llength [delay_line $tap]]} {$have < $count} {incr have} {
    set input [[$tap findITerm A] getNet]
    set buffer [clock_buffer [$tap getName]_delay$have BUFx4_ASAP7_75t_R $x $y $input]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [output_net $buffer]
  }
  for {} {$have > $count} {incr have -1} {
    set inst [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    set net [output_net $inst]
    [$tap findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    [$tap findITerm A] connect $input
  }
}

# The larger miss of the two corners, in ps
proc miss {registers target} {
  estimate_parasitics -placement
  lassign $target late early
  return [expr {max(abs([mean_arrival $registers max] - $late), abs([mean_arrival $registers min] - $early))}]
}

# Gives the three delay buffers nearest the tap, from the tap back, the
# size that misses least; a tap without them sizes its own buffer, among
# those strong enough to drive its tree. Returns the miss.
proc tune {tap registers target} {
  set cells [lrange [delay_line $tap] 0 2]
  set masters {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f}
  if {![llength $cells]} {
    set cells [list $tap]
    set masters {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
  }
  foreach cell $cells {
    set best ""
    foreach master $masters {
      $cell swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
      set error [miss $registers $target]
      if {$best eq "" || $error < $best_error - 0.2} {
        set best $master
        set best_error $error
      }
    }
    $cell swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_R]
  }
  return [miss $registers $target]
}

# A line of count plain BUFx4, the slowest size
proc plain_line {tap count} {
  set_delay_count $tap $count
  foreach cell [delay_line $tap] {
    $cell swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  }
}

# The line is set to the count that the delay of one stage, measured on
# it, foretells, then tuned at that count and one either side, and the best
# kept. Tuning only takes delay away. Delay cells (HB) would tune both ways,
# but they slow down more than the trees from the fast corner to the slow
# one.
proc balance {tap target} {
  set registers [tree_sinks [output_net $tap]]
  set late [lindex $target 0]
  set count [llength [delay_line $tap]]
  plain_line $tap $count
  estimate_parasitics -placement
  set mean [mean_arrival $registers max]
  plain_line $tap [expr {$count + 1}]
  estimate_parasitics -placement
  set step [expr {max([mean_arrival $registers max] - $mean, 5.0)}]
  set count [expr {max(0, $count + round(($late - $mean) / $step))}]
  set best ""
  foreach candidate [list [expr {$count - 1}] $count [expr {$count + 1}]] {
    if {$candidate < 0} {
      continue
    }
    plain_line $tap $candidate
    set error [tune $tap $registers $target]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  plain_line $tap $best
  tune $tap $registers $target
  estimate_parasitics -placement
  puts [format "Tap %s: %d clock pins at %.1f ps slow and %.1f ps fast, against %.1f and %.1f, %d delay buffers" \
    [$tap getName] [llength $registers] [mean_arrival $registers max] [mean_arrival $registers min] \
    {*}$target [llength [delay_line $tap]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set late 0.0
set early 0.0
foreach inst $partitions {
  set pin [get_pins [$inst getName]/clk]
  set late [expr {$late + ([get_property $pin arrival_max_rise] + \
    [view_latency $::env(SLOW_LIB_FILES) max [get_property $pin slew_max_rise]]) / [llength $partitions]}]
  set early [expr {$early + ([get_property $pin arrival_min_rise] + \
    [view_latency $::env(FAST_LIB_FILES) min [get_property $pin slew_min_rise]]) / [llength $partitions]}]
}
puts [format "Partition registers at %.1f ps slow and %.1f ps fast" $late $early]

# Taps share the feed's nets, so a second round settles what the first
# moved.
foreach round {1 2} {
  foreach tap $taps {
    balance $tap [list $late $early]
  }
}
set core_registers {}
foreach tap $taps {
  lappend core_registers {*}[tree_sinks [output_net $tap]]
}
estimate_parasitics -placement

# The routed and extracted top puts aclk's registers later against clk's
# than these estimates do, by TOP_ACLK_SHIFT: slow, then fast, in ps. The
# target is moved by as much the other way, so that the routed layout
# comes out where the balance aims. Without it both corners count alike.
lassign [expr {[info exists ::env(TOP_ACLK_SHIFT)] ? $::env(TOP_ACLK_SHIFT) : {0 0}}] shift_late shift_early
puts [format "aclk target moved by %.1f ps slow and %.1f ps fast against the routed shift" [expr {-$shift_late}] [expr {-$shift_early}]]
balance $axi_tap [list [expr {[mean_arrival $core_registers max] - $shift_late}] \
  [expr {[mean_arrival $core_registers min] - $shift_early}]]
