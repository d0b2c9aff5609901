# Clock gate balance on the routed partition, by threshold voltage
#
# The tree builder balances each clock gate's branch against the free clock
# on its own estimates, which price every clock wire at M5's resistance.
# Routed, the leaf nets run on the signal layers, and a branch whose
# registers lie far apart comes out late: on the frozen outline the tone
# gate's 160 registers were clocked 11.4 ps after the free clock's at SS
# (run part-12), against the partition clock check's 10 ps. Splitting its
# leaf nets before routing made it worse (+17.1 ps), since the branch's
# first buffer then drove twice the load. A cell of the same size in
# another threshold voltage has the same footprint and pins, so the routed
# layout stays as it is: the gate of a branch that is more than
# CLOCK_VT_PS late at SS on the extracted layout is swapped to its LVT
# flavor, and then, while still late, each level of its branch's buffers
# from the gate down. A swap speeds the branch at FF too, so each step is
# timed again at both corners, and a step that would leave the branch more
# than CLOCK_GATE_PS from the free clock at FF, either way, is undone.

set block [ord::get_db_block]
set db [ord::get_db]

# The extracted parasitics, for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final_pre.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# The clock gate in front of a register clock pin, or free
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Register clock pins by gate, and each group's mean late arrival at SS
set pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && ![[$iterm getInst] isBlock]} {
    dict lappend pins [gate_of $iterm] $pin
  }
}
# Late arrivals at each corner. With both corners loaded, a pin's arrival
# property is the worst of the two, so the fast one is read from the
# arrival report of its scene.
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set ::vt_slow_corner $slow
proc arrival {pin corner} {
  if {$corner eq $::vt_slow_corner} {
    return [get_property $pin arrival_max_rise]
  }
  sta::redirect_string_begin
  sta::report_arrival -scene $corner [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no late arrival at [get_full_name $pin] for $corner: $text"
  }
  return $late
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The buffer levels of a gate's branch, from the gate down
proc branch_levels {gate} {
  set levels {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc swap_vt {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name _ASAP7_75t_$to other]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $other]
  return 1
}

set limit $::env(CLOCK_VT_PS)
set fast_limit $::env(CLOCK_GATE_PS)

# An early branch
# A branch that comes out more than CLOCK_FREE_VT_PS early at SS cannot be
# slowed this way, since the tree's cells are already the slow flavor. The
# free clock is brought in instead: its own buffers, those that clock free
# registers and SRAMs alone, are swapped to LVT level by level from the
# leaves, which moves every gate's offset by the same step. A step that
# leaves any branch more than CLOCK_GATE_PS from the free clock at either
# corner is undone. Only a configuration that sets CLOCK_FREE_VT_PS does
# this.
proc free_only_levels {pins} {
  set block [ord::get_db_block]
  set free_sinks {}
  set nets {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    dict set free_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] 1
    set net [$iterm getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set levels {}
  set own {}
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      set driver ""
      set alone 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[$inst isBlock] || [dict exists $own [$inst getName]]} {
          continue
        } elseif {[regexp {^sram_clock_buffer_} [$inst getName]]} {
          continue
        } elseif {![dict exists $free_sinks [list [$inst getName] [[$iterm getMTerm] getName]]]} {
          set alone 0
        }
      }
      if {$alone && $driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        dict set own [$driver getName] 1
        lappend level $driver
        set input [[$driver findITerm A] getNet]
        if {[lsearch -exact $next $input] < 0} {
          lappend next $input
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc gate_offsets {pins corner} {
  set free [mean_arrival [dict get $pins free] $corner]
  set offsets {}
  dict for {name group} $pins {
    if {$name ne "free" && $name ne "undriven"} {
      dict set offsets $name [expr {[mean_arrival $group $corner] - $free}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {name offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

if {[info exists ::env(CLOCK_FREE_VT_PS)]} {
  set early_limit $::env(CLOCK_FREE_VT_PS)
  set offsets [gate_offsets $pins $slow]
  set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
  if {$earliest < -$early_limit} {
    puts [format "Free clock: the earliest branch is %+.1f ps from it at %s" $earliest $slow]
    foreach level [free_only_levels [dict get $pins free]] {
      set swapped {}
      foreach inst $level {
        if {[swap_vt $inst R L]} {
          lappend swapped $inst
        }
      }
      set offsets [gate_offsets $pins $slow]
      set fast_offsets [gate_offsets $pins $fast]
      set new_earliest [tcl::mathfunc::min {*}[dict values $offsets]]
      if {abs([worst_offset $offsets]) > $fast_limit || abs([worst_offset $fast_offsets]) > $fast_limit} {
        foreach inst $swapped {
          swap_vt $inst L R
        }
        puts [format "  %d free clock buffers to LVT: branches up to %+.1f ps at %s and %+.1f ps at %s, undone" \
          [llength $swapped] [worst_offset $offsets] $slow [worst_offset $fast_offsets] $fast]
        break
      }
      puts [format "  %d free clock buffers to LVT: earliest branch %+.1f ps at %s, branches up to %+.1f ps at %s" \
        [llength $swapped] $new_earliest $slow [worst_offset $fast_offsets] $fast]
      if {$new_earliest >= -$early_limit} {
        break
      }
    }
  }
}

set free_mean [mean_arrival [dict get $pins free] $slow]
set free_fast [mean_arrival [dict get $pins free] $fast]
dict for {name group} $pins {
  if {$name eq "free" || $name eq "undriven"} {
    continue
  }
  set gate [$block findInst $name]
  set steps [concat [list [list $gate]] [branch_levels $gate]]
  set offset [expr {[mean_arrival $group $slow] - $free_mean}]
  set fast_offset [expr {[mean_arrival $group $fast] - $free_fast}]
  puts [format "Clock gate %s: %d registers %+.1f ps from the free clock at %s, %+.1f ps at %s" \
    $name [llength $group] $offset $slow $fast_offset $fast]
  foreach step $steps {
    if {$offset <= $limit} {
      break
    }
    set swapped {}
    foreach inst $step {
      if {[swap_vt $inst R L]} {
        lappend swapped $inst
      }
    }
    set new_offset [expr {[mean_arrival $group $slow] - $free_mean}]
    set new_fast [expr {[mean_arrival $group $fast] - $free_fast}]
    if {abs($new_fast) > $fast_limit} {
      foreach inst $swapped {
        swap_vt $inst L R
      }
      puts [format "  %d cells to LVT, from %s: %+.1f ps at %s but %+.1f ps at %s, undone" \
        [llength $swapped] [[lindex $step 0] getName] $new_offset $slow $new_fast $fast]
      break
    }
    set offset $new_offset
    set fast_offset $new_fast
    puts [format "  %d cells to LVT, from %s: %+.1f ps at %s, %+.1f ps at %s" \
      [llength $swapped] [[lindex $step 0] getName] $offset $slow $fast_offset $fast]
  }
}
# Clock slew, last, on the clock tree as the swaps above left it
source $::env(FLOW_SCRIPTS)/final_clock_slew.tcl
file delete $spef
