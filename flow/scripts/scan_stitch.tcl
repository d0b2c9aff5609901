# Scan chain stitching by location, after a first global placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_max $::env(SCAN_CHAIN_MAX)
set async_inputs [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]

# First placement
# The stage before has nothing to place once every pin is fixed, so the flop
# positions come from a placement of our own. The flow's global placement
# starts afresh afterwards.
global_placement -skip_io -density [place_density_with_lb_addon]

# Spare banks join the chains, so they are made first.
if {[info exists ::env(SPARE_BANKS_TCL)]} {
  source $::env(SPARE_BANKS_TCL)
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName] has an open clock pin"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set inputs [lmap input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND}} {set input} else continue
    }]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      return [clock_root $clock]
    }
    if {[llength $inputs] == 1} {
      return [clock_root [lindex $inputs 0]]
    }
    error "clock of [[$iterm getInst] getName] passes [$inst getName], neither a gate nor a buffer"
  }
  error "clock net [$net getName] has no driver"
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set first_stage 0
  foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
    if {[$bterm getName] in $async_inputs} {
      set first_stage 1
    }
  }
  dict lappend domains $root [list $inst $x $y $first_stage]
}

# Chains for each domain
# A domain gets at least the chains that the length limit needs, and the
# rest go one at a time to the domain with the longest chains.
set roots [lsort [dict keys $domains]]
set shares {}
set given 0
foreach root $roots {
  set share [expr {int(ceil(double([llength [dict get $domains $root]]) / $chain_max))}]
  dict set shares $root $share
  incr given $share
}
if {$given > $chain_count} {
  error "clock domains $roots need $given chains, more than $chain_count"
}
for {} {$given < $chain_count} {incr given} {
  set longest [lindex [lsort -real -decreasing -index 1 [lmap root $roots {
    list $root [expr {double([llength [dict get $domains $root]]) / [dict get $shares $root]}]
  }]] 0 0]
  dict incr shares $longest
}

# Each domain's flops are cut into strips of equal count from west to east.
# A chain runs south along the west half of its strip and back north along
# the east half, so that it starts and ends under its own pins on the north
# edge.
set port 0
foreach root $roots {
  set flops [dict get $domains $root]
  set strips [dict get $shares $root]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $flops [expr {$s * $count / $strips}] [expr {($s + 1) * $count / $strips - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain [concat \
      [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -index 2 [lrange $strip $half end]]]
    if {[llength $chain] > $chain_max} {
      error "chain $port has [llength $chain] flops"
    }

    # A synchronizer's first stage must not end a chain.
    if {[lindex $chain end 3]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set input [$block findBTerm "scan_in\[$port\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $input connect $previous
    }
    foreach entry $chain {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN]]
    }

    # The scan output was tied off in synthesis. The tie cell goes once it
    # drives nothing else.
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output disconnect
    set loads [lmap iterm [$tied getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {![llength $loads] && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    $output connect $previous
    puts "Scan chain $port: [llength $chain] flops on $root"
    incr port
  }
}
