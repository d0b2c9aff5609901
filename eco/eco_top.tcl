# Functional ECO on the routed top of the release
#
# The edits come from scripts/eco_patch.py. Every cell of the release keeps
# its place: only the new cells are legalized, and only the nets whose pins
# changed lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORTS)
file mkdir $report_dir

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]] \
    && ![string match {ICG*} [$master getName]] && ![string match {TAP*} [$master getName]]}]
}

# A logic cell is dead when no output reaches a load or a port.
proc eco_is_dead {inst} {
  if {![eco_is_logic $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

# release state
set start_cells {}
set start_status {}
set start_dead {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[eco_is_dead $inst]} {
    lappend start_dead [$inst getName]
  }
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [eco_net_pins $net]
}
puts "ECO start: [dict size $start_cells] cells, [llength $start_dead] dead logic cells left alone"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the edits
source $::env(ECO_EDITS)

# The released cone cells that no longer drive anything are removed, with
# the nets that are left without pins.
set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $start_dead $name] >= 0 || ![dict exists $start_cells $name]} {
      continue
    }
    if {[eco_is_dead $inst]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed "$name [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO removed [llength $removed] cells"

# Only new cells may move: every released cell is locked for legalization.
proc eco_lock_release {block start_cells} {
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc eco_unlock_release {block start_status} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}

eco_lock_release $block $start_cells
detailed_placement
eco_unlock_release $block $start_status

# Slew, load and timing of the new logic. Every released cell is held, and
# every released net whose pins did not change, so that the repairs buffer
# and size only what the ECO added or loaded; clock nets are held too. The
# new buffers are legalized as the new cells were.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" \
      || ([dict exists $start_pins $name] && [dict get $start_pins $name] eq [eco_net_pins $net])} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -few_cells -skip_cell_moves -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Every cell that the ECO added is named eco_*, but for the new registers,
# which keep their RTL names for the equivalence check.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_* $name] \
      && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst rename eco_$name
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
eco_lock_release $block $start_cells
detailed_placement
eco_unlock_release $block $start_status
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again, in the
# incremental global route and then by the detailed router. A clock leaf
# net that gained a new register keeps its wire, which the router extends,
# so that the rest of its sinks keep their arrival.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
puts "ECO rerouted [llength $rerouted] nets"

detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement

# record
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_cells $name]} {
    if {![string match FILLER* $name] && ![string match *FILL* $master] && ![string match *DECAP* $master]} {
      lappend added "$name $master"
    }
  } elseif {[dict get $start_cells $name] ne $master && ![string match FILLER* $name]} {
    lappend resized "$name [dict get $start_cells $name] $master"
  }
}
set channel [open $report_dir/eco_cells.txt w]
foreach line $added { puts $channel "added $line" }
foreach line $removed { puts $channel "removed $line" }
foreach line $resized { puts $channel "resized $line" }
foreach name $rerouted { puts $channel "rerouted $name" }
close $channel
puts "ECO added [llength $added], removed [llength $removed], resized [llength $resized], rerouted [llength $rerouted]"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
