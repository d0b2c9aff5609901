# Clock skew and insertion delay of a routed partition, at one corner
#
# Run in the flow's environment with one corner in CORNERS, and CLOCK_DB,
# CLOCK_SDC and CLOCK_SPEF naming the database, constraints and parasitics
# in its results folder. Arrivals are the late ones of rising edges, derates
# included. Each register clock pin must lie within CLOCK_SPREAD_PS of the
# registers' mean arrival and each SRAM clock pin within CLOCK_MACRO_PS of
# it, and the registers behind each clock gate within CLOCK_GATE_PS of the
# mean of the free clock's registers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
read_spef $::env(RESULTS_DIR)/$::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set spread_limit $::env(CLOCK_SPREAD_PS)
set macro_limit $::env(CLOCK_MACRO_PS)
set gate_limit $::env(CLOCK_GATE_PS)
set block [ord::get_db_block]

# The clock gate in front of a clock pin, or free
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

set arrivals {}
set groups {}
set latest ""
set earliest ""
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$iterm eq "NULL" || $arrival eq "" || $arrival > 1e20} {
    puts "CLOCK FAIL no arrival at $name"
    continue
  }
  dict set arrivals $name $arrival
  dict lappend groups [expr {[[$iterm getInst] isBlock] ? "SRAM" : [gate_of $iterm]}] $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set values [dict values $arrivals]
set register_values {}
dict for {group group_values} $groups {
  if {$group ne "SRAM"} {
    lappend register_values {*}$group_values
  }
}
set register_mean [mean $register_values]
set report [open $::env(REPORTS_DIR)/clock_$corner.txt w]
puts $report "corner $corner: [llength $register_values] register and [expr {[llength $values] - [llength $register_values]}] SRAM clock pins"
puts $report [format "insertion delay at the registers: min %.1f  mean %.1f  max %.1f ps" \
  [tcl::mathfunc::min {*}$register_values] $register_mean [tcl::mathfunc::max {*}$register_values]]
puts $report [format "skew at the registers: %.1f ps, with the SRAMs %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
puts $report ""
puts $report [format "%-28s %6s %8s %8s %8s" group pins min mean max]
foreach group [lsort [dict keys $groups]] {
  set group_values [dict get $groups $group]
  puts $report [format "%-28s %6d %8.1f %8.1f %8.1f" $group [llength $group_values] \
    [tcl::mathfunc::min {*}$group_values] [mean $group_values] [tcl::mathfunc::max {*}$group_values]]
}

# Verdict
puts $report ""
set failed 0
foreach kind {register SRAM} {
  set limit [expr {$kind eq "SRAM" ? $macro_limit : $spread_limit}]
  set worst -1.0
  dict for {name arrival} $arrivals {
    set macro [[[$block findITerm $name] getInst] isBlock]
    if {$macro != ($kind eq "SRAM")} {
      continue
    }
    set off [expr {abs($arrival - $register_mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $name
    }
  }
  if {$worst < 0} {
    set line "CLOCK FAIL spread: no $kind clock pin"
    incr failed
  } elseif {$worst > $limit} {
    set line [format "CLOCK FAIL spread: %s lies %.1f ps from the registers' mean, over %s ps" $worst_pin $worst $limit]
    incr failed
  } else {
    set line [format "CLOCK PASS spread: every %s clock pin within %.1f ps of the registers' mean, at most %s ps" $kind $worst $limit]
  }
  puts $report $line
  puts $line
}
if {![dict exists $groups free]} {
  set line "CLOCK FAIL gates: no register on the free clock"
  incr failed
  puts $report $line
  puts $line
} else {
  set free_mean [mean [dict get $groups free]]
  foreach group [lsort [dict keys $groups]] {
    if {$group in {free SRAM}} {
      continue
    }
    set off [expr {[mean [dict get $groups $group]] - $free_mean}]
    set verdict [expr {abs($off) > $gate_limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    set line [format "CLOCK %s gates: %s is %+.1f ps from the free clock, at most %s ps" $verdict $group $off $gate_limit]
    puts $report $line
    puts $line
  }
}
close $report
puts "CLOCK [expr {$failed ? "FAIL" : "PASS"}] corner $corner"
